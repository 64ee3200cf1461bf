// Compressed-memory translation engine. The ingress hashes each host request
// to one of eight cmt_slice partitions, placed in four columns along the
// spine, and the command merge brings their ordered media and repack streams
// back to the east edge. The AXI port and the allocator serve the slices'
// metadata and chunk traffic, and the register block runs on clk_cfg. Every
// signal between top and slice is registered at both ends, with credits in
// place of ready.

module cmt (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,

  input  logic host_req_valid,
  output logic host_req_ready,
  input  logic [15:0] host_req_tag,
  input  logic host_req_write,
  input  logic [2:0] host_req_size,
  input  logic [45:0] host_req_page,
  input  logic [5:0] host_req_line,

  output logic media_cmd_valid,
  input  logic media_cmd_ready,
  output logic [15:0] media_cmd_tag,
  output logic media_cmd_write,
  output logic media_cmd_poison,
  output logic [2:0] media_cmd_size,
  output logic [36:0] media_cmd_addr0,
  output logic [6:0] media_cmd_len0,
  output logic [27:0] media_cmd_chunk1,
  output logic [6:0] media_cmd_len1,

  output logic repack_valid,
  input  logic repack_ready,
  output logic [36:0] repack_page,
  output logic [5:0] repack_line,
  output logic [2:0] repack_old_size,
  output logic [2:0] repack_new_size,
  output logic [27:0] repack_chunk,
  output logic [2:0] repack_count,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [3:0] axi_awid,
  output logic [47:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [47:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  // The top's own chains 0 to 39 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [295:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [295:0] scan_out
);

  // Resets
  logic core_sync_n;
  logic cfg_rst_n;
  logic [7:0] core_hold;
  logic core_rst_n;
  logic slice_reset_root;
  logic [3:0] slice_reset_column;

  cmt_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_sync_n)
  );

  cmt_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_sync_n(cfg_rst_n)
  );

  // The slices see the reset three registers later than the top and may
  // present stale outputs until then, so the top's own logic stays in reset
  // for eight more cycles after the synchronizer releases.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      core_hold <= 8'd0;
    end else begin
      core_hold <= {core_hold[6:0], 1'b1};
    end
  end

  assign core_rst_n = core_sync_n & core_hold[7];

  // Port handshakes
  // A port register clears one edge after its synchronizer's second stage
  // falls, so each ready and valid output is gated with that stage and reads
  // low from the edge at which the logic behind it enters reset. The gate
  // takes the flop and not the reset pin, so that the path starts at a clock
  // edge and fits the output budgets of the east ports.
  logic host_req_ready_register;
  logic media_cmd_valid_register;
  logic repack_valid_register;
  logic axi_awvalid_register;
  logic axi_wvalid_register;
  logic axi_bready_register;
  logic axi_arvalid_register;
  logic axi_rready_register;
  logic reg_ack_register;

  assign host_req_ready = host_req_ready_register & core_sync_n;
  assign media_cmd_valid = media_cmd_valid_register & core_sync_n;
  assign repack_valid = repack_valid_register & core_sync_n;
  assign axi_awvalid = axi_awvalid_register & core_sync_n;
  assign axi_wvalid = axi_wvalid_register & core_sync_n;
  assign axi_bready = axi_bready_register & core_sync_n;
  assign axi_arvalid = axi_arvalid_register & core_sync_n;
  assign axi_rready = axi_rready_register & core_sync_n;
  assign reg_ack = reg_ack_register & cfg_rst_n;

  always_ff @(posedge clk_core) begin
    slice_reset_root <= core_sync_n;
    slice_reset_column <= {4{slice_reset_root}};
  end

  // Slice ports
  logic [7:0] wake;
  logic [7:0] req_valid;
  logic [3:0] column_invalidate;
  logic [3:0] column_clear_lost;
  logic [3:0][15:0] column_tag;
  logic [3:0] column_write;
  logic [3:0][2:0] column_size;
  logic [3:0][36:0] column_page;
  logic [3:0][5:0] column_line;
  logic [3:0] column_poison;
  logic [7:0] req_credit;
  logic [7:0] cmd_valid;
  logic [7:0] cmd_repack;
  logic [7:0] cmd_give;
  logic [7:0][99:0] cmd_data;
  logic [7:0] cmd_credit;
  logic [7:0] cmd_repack_done;
  logic [7:0] meta_req_valid;
  logic [7:0] meta_req_write;
  logic [7:0][36:0] meta_req_page;
  logic [7:0] meta_wvalid;
  logic [7:0][127:0] meta_wdata;
  logic [7:0] meta_req_credit;
  logic [7:0] meta_wgrant;
  logic [7:0] meta_rvalid;
  logic [127:0] meta_rdata;
  logic meta_rerror;
  logic [7:0] meta_bvalid;
  logic meta_berror;
  logic [7:0] alloc_req;
  logic [7:0] alloc_grant;
  logic [27:0] alloc_chunk;
  logic alloc_empty;
  logic [7:0] stat_reset_done;
  logic [7:0] stat_idle;
  logic [7:0] stat_corrected;
  logic [7:0] stat_ecc;
  logic [7:0] stat_axi;
  logic [7:0] stat_nospace;
  logic [7:0] stat_lost;
  logic [7:0] stat_lost_pages;

  for (genvar slice = 0; slice < 8; slice++) begin : gen_slice
    localparam int COLUMN = slice / 2;

    cmt_slice u_slice (
      .clk_core(clk_core),
      .rst_core_n(slice_reset_column[COLUMN]),
      .wake(wake[slice]),
      .req_valid(req_valid[slice]),
      .req_tag(column_tag[COLUMN]),
      .req_write(column_write[COLUMN]),
      .req_size(column_size[COLUMN]),
      .req_page(column_page[COLUMN]),
      .req_line(column_line[COLUMN]),
      .req_poison(column_poison[COLUMN]),
      .req_credit(req_credit[slice]),
      .cmd_valid(cmd_valid[slice]),
      .cmd_repack(cmd_repack[slice]),
      .cmd_give(cmd_give[slice]),
      .cmd_data(cmd_data[slice]),
      .cmd_credit(cmd_credit[slice]),
      .cmd_repack_done(cmd_repack_done[slice]),
      .meta_req_valid(meta_req_valid[slice]),
      .meta_req_write(meta_req_write[slice]),
      .meta_req_page(meta_req_page[slice]),
      .meta_wvalid(meta_wvalid[slice]),
      .meta_wdata(meta_wdata[slice]),
      .meta_req_credit(meta_req_credit[slice]),
      .meta_wgrant(meta_wgrant[slice]),
      .meta_rvalid(meta_rvalid[slice]),
      .meta_rdata(meta_rdata),
      .meta_rerror(meta_rerror),
      .meta_bvalid(meta_bvalid[slice]),
      .meta_berror(meta_berror),
      .alloc_req(alloc_req[slice]),
      .alloc_grant(alloc_grant[slice]),
      .alloc_chunk(alloc_chunk),
      .alloc_empty(alloc_empty),
      .cfg_invalidate(column_invalidate[COLUMN]),
      .cfg_clear_lost(column_clear_lost[COLUMN]),
      .stat_reset_done(stat_reset_done[slice]),
      .stat_idle(stat_idle[slice]),
      .stat_corrected(stat_corrected[slice]),
      .stat_ecc(stat_ecc[slice]),
      .stat_axi(stat_axi[slice]),
      .stat_nospace(stat_nospace[slice]),
      .stat_lost(stat_lost[slice]),
      .stat_lost_pages(stat_lost_pages[slice]),
      .scan_en(scan_en),
      .scan_in(scan_in[40 + 32 * slice +: 32]),
      .scan_out(scan_out[40 + 32 * slice +: 32])
    );
  end

  assign scan_out[39:0] = '0;

  // Configuration and status
  logic quiesce;
  logic [41:0] meta_base;
  logic [42:0] free_base;
  logic [15:0] watermark;
  logic invalidate;
  logic clear_lost;
  logic started;
  logic free_groups_load;
  logic [25:0] free_groups_value;
  logic reload_done;
  logic ingress_enable;
  logic idle;
  logic low_free;
  logic [25:0] free_groups;
  logic [5:0] cached;
  logic [31:0] count_nospace;
  logic [31:0] count_ecc;
  logic [31:0] count_axi;
  logic [31:0] count_range;
  logic [31:0] count_corrected;
  logic [31:0] count_lost;
  logic lost;
  logic range_error;
  logic ingress_busy;
  logic merge_busy;
  logic axi_busy;
  logic allocator_busy;

  cmt_reg_block u_reg_block (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_running(core_hold[7]),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_register),
    .reg_rdata(reg_rdata),
    .quiesce(quiesce),
    .meta_base(meta_base),
    .free_base(free_base),
    .watermark(watermark),
    .invalidate(invalidate),
    .clear_lost(clear_lost),
    .started(started),
    .free_groups_load(free_groups_load),
    .free_groups_value(free_groups_value),
    .reload_done(reload_done),
    .status_ready(ingress_enable),
    .status_idle(idle),
    .status_low_free(low_free),
    .status_free_groups(free_groups),
    .status_cached(cached),
    .status_lost(lost),
    .count_nospace(count_nospace),
    .count_ecc(count_ecc),
    .count_axi(count_axi),
    .count_range(count_range),
    .count_corrected(count_corrected),
    .count_lost(count_lost)
  );

  cmt_status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stat_reset_done(stat_reset_done),
    .stat_idle(stat_idle),
    .stat_corrected(stat_corrected),
    .stat_ecc(stat_ecc),
    .stat_axi(stat_axi),
    .stat_nospace(stat_nospace),
    .stat_lost(stat_lost),
    .stat_lost_pages(stat_lost_pages),
    .range_error(range_error),
    .ingress_busy(ingress_busy),
    .merge_busy(merge_busy),
    .axi_busy(axi_busy),
    .allocator_busy(allocator_busy),
    .quiesce(quiesce),
    .reload_done(reload_done),
    .started(started),
    .ingress_enable(ingress_enable),
    .idle(idle),
    .lost(lost),
    .count_nospace(count_nospace),
    .count_ecc(count_ecc),
    .count_axi(count_axi),
    .count_range(count_range),
    .count_corrected(count_corrected),
    .count_lost(count_lost)
  );

  // Ingress
  cmt_ingress u_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready_register),
    .host_req_tag(host_req_tag),
    .host_req_write(host_req_write),
    .host_req_size(host_req_size),
    .host_req_page(host_req_page),
    .host_req_line(host_req_line),
    .enable(ingress_enable),
    .invalidate(invalidate),
    .clear_lost(clear_lost),
    .req_credit(req_credit),
    .req_valid(req_valid),
    .wake(wake),
    .column_invalidate(column_invalidate),
    .column_clear_lost(column_clear_lost),
    .column_tag(column_tag),
    .column_write(column_write),
    .column_size(column_size),
    .column_page(column_page),
    .column_line(column_line),
    .column_poison(column_poison),
    .range_error(range_error),
    .busy(ingress_busy)
  );

  // Command merge
  logic [4:0] stack_count;
  logic return_valid;
  logic [27:0] return_chunk;

  cmt_cmd_merge u_cmd_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_repack(cmd_repack),
    .cmd_give(cmd_give),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .cmd_repack_done(cmd_repack_done),
    .media_cmd_valid(media_cmd_valid_register),
    .media_cmd_ready(media_cmd_ready),
    .media_cmd_tag(media_cmd_tag),
    .media_cmd_write(media_cmd_write),
    .media_cmd_poison(media_cmd_poison),
    .media_cmd_size(media_cmd_size),
    .media_cmd_addr0(media_cmd_addr0),
    .media_cmd_len0(media_cmd_len0),
    .media_cmd_chunk1(media_cmd_chunk1),
    .media_cmd_len1(media_cmd_len1),
    .repack_valid(repack_valid_register),
    .repack_ready(repack_ready),
    .repack_page(repack_page),
    .repack_line(repack_line),
    .repack_old_size(repack_old_size),
    .repack_new_size(repack_new_size),
    .repack_chunk(repack_chunk),
    .repack_count(repack_count),
    .stack_count(stack_count),
    .return_valid(return_valid),
    .return_chunk(return_chunk),
    .busy(merge_busy)
  );

  // AXI port and allocator
  logic refill_request;
  logic [25:0] refill_group;
  logic refill_accept;
  logic refill_valid;
  logic refill_error;
  logic [255:0] refill_data;
  logic spill_request;
  logic [25:0] spill_group;
  logic [255:0] spill_data;
  logic spill_accept;
  logic spill_done;
  logic spill_error;

  cmt_axi_port u_axi_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .meta_req_valid(meta_req_valid),
    .meta_req_write(meta_req_write),
    .meta_req_page(meta_req_page),
    .meta_req_credit(meta_req_credit),
    .meta_wvalid(meta_wvalid),
    .meta_wdata(meta_wdata),
    .meta_wgrant(meta_wgrant),
    .meta_rvalid(meta_rvalid),
    .meta_rdata(meta_rdata),
    .meta_rerror(meta_rerror),
    .meta_bvalid(meta_bvalid),
    .meta_berror(meta_berror),
    .refill_request(refill_request),
    .refill_group(refill_group),
    .refill_accept(refill_accept),
    .refill_valid(refill_valid),
    .refill_error(refill_error),
    .refill_data(refill_data),
    .spill_request(spill_request),
    .spill_group(spill_group),
    .spill_data(spill_data),
    .spill_accept(spill_accept),
    .spill_done(spill_done),
    .spill_error(spill_error),
    .meta_base(meta_base),
    .free_base(free_base),
    .axi_awvalid(axi_awvalid_register),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid_register),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready_register),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid_register),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready_register),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .busy(axi_busy)
  );

  cmt_allocator u_allocator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc_req(alloc_req),
    .alloc_grant(alloc_grant),
    .alloc_chunk(alloc_chunk),
    .alloc_empty(alloc_empty),
    .return_valid(return_valid),
    .return_chunk(return_chunk),
    .refill_request(refill_request),
    .refill_group(refill_group),
    .refill_accept(refill_accept),
    .refill_valid(refill_valid),
    .refill_error(refill_error),
    .refill_data(refill_data),
    .spill_request(spill_request),
    .spill_group(spill_group),
    .spill_data(spill_data),
    .spill_accept(spill_accept),
    .spill_done(spill_done),
    .spill_error(spill_error),
    .free_groups_load(free_groups_load),
    .free_groups_value(free_groups_value),
    .watermark(watermark),
    .stack_count(stack_count),
    .free_groups(free_groups),
    .cached(cached),
    .low_free(low_free),
    .busy(allocator_busy)
  );

endmodule
