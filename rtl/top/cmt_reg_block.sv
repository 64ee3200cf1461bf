// Register port and the crossings between clk_cfg and clk_core. Every write
// to a rw register asks for a transfer of the whole configuration, which
// crosses as a held snapshot under a four-phase request and acknowledge, and
// the core loads its own copy only when it sees the request rise, and then
// only the registers written since the last cfg reset. The actions of CONTROL
// (INVALIDATE, START and CLEAR_LOST) and a new FREE_GROUPS count go only with
// a transfer that the core takes after its reload. Status crosses back the
// same way about every 64 core cycles. Handshakes use levels, so a reset on
// either side only lowers its own level and is never taken as a new transfer,
// and the snapshot registers have no reset for the same reason.

module cmt_reg_block (
  input  logic clk_cfg,
  input  logic cfg_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_running,
  input  logic scan_en,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic quiesce,
  output logic [41:0] meta_base,
  output logic [42:0] free_base,
  output logic [15:0] watermark,
  output logic invalidate,
  output logic clear_lost,
  output logic started,
  output logic free_groups_load,
  output logic [25:0] free_groups_value,
  output logic reload_done,

  input  logic status_ready,
  input  logic status_idle,
  input  logic status_low_free,
  input  logic [25:0] status_free_groups,
  input  logic [5:0] status_cached,
  input  logic status_lost,
  input  logic [31:0] count_nospace,
  input  logic [31:0] count_ecc,
  input  logic [31:0] count_axi,
  input  logic [31:0] count_range,
  input  logic [31:0] count_corrected,
  input  logic [31:0] count_lost
);

  localparam int CONFIG_BITS = 138;
  localparam int STATUS_BITS = 229;

  localparam logic [5:0] CONTROL = 6'd0;
  localparam logic [5:0] STATUS = 6'd1;
  localparam logic [5:0] META_BASE_LO = 6'd2;
  localparam logic [5:0] META_BASE_HI = 6'd3;
  localparam logic [5:0] FREE_BASE_LO = 6'd4;
  localparam logic [5:0] FREE_BASE_HI = 6'd5;
  localparam logic [5:0] FREE_GROUPS = 6'd6;
  localparam logic [5:0] WATERMARK = 6'd7;
  localparam logic [5:0] FREE_CACHED = 6'd8;
  localparam logic [5:0] COUNT_NOSPACE = 6'd9;
  localparam logic [5:0] COUNT_ECC = 6'd10;
  localparam logic [5:0] COUNT_AXI = 6'd11;
  localparam logic [5:0] COUNT_RANGE = 6'd12;
  localparam logic [5:0] COUNT_CORRECTED = 6'd13;
  localparam logic [5:0] COUNT_LOST = 6'd14;

  // Bits of the written mask
  localparam int WRITTEN_CONTROL = 0;
  localparam int WRITTEN_META_LOW = 1;
  localparam int WRITTEN_META_HIGH = 2;
  localparam int WRITTEN_FREE_LOW = 3;
  localparam int WRITTEN_FREE_HIGH = 4;
  localparam int WRITTEN_WATERMARK = 5;

  // Synchronizers
  logic config_req;
  logic config_req_core;
  logic config_ack;
  logic config_ack_cfg;
  logic reload_req;
  logic reload_req_cfg;
  logic status_req;
  logic status_req_cfg;
  logic status_ack;
  logic status_ack_core;
  logic core_running_cfg;

  cmt_sync u_sync_config_req (.clk(clk_core), .d(config_req), .q(config_req_core));
  cmt_sync u_sync_config_ack (.clk(clk_cfg), .d(config_ack), .q(config_ack_cfg));
  cmt_sync u_sync_reload_req (.clk(clk_cfg), .d(reload_req), .q(reload_req_cfg));
  cmt_sync u_sync_status_req (.clk(clk_cfg), .d(status_req), .q(status_req_cfg));
  cmt_sync u_sync_status_ack (.clk(clk_core), .d(status_ack), .q(status_ack_core));
  cmt_sync u_sync_core_running (.clk(clk_cfg), .d(core_running), .q(core_running_cfg));

  // Register port access
  logic access;
  logic write_access;

  assign access = reg_req & ~reg_ack;
  assign write_access = access & reg_write;

  // Configuration registers
  logic control_quiesce;
  logic [25:0] meta_base_low;
  logic [15:0] meta_base_high;
  logic [26:0] free_base_low;
  logic [15:0] free_base_high;
  logic [25:0] free_groups_written;
  logic [15:0] watermark_register;
  logic [5:0] written;
  logic transfer_pending;
  logic free_groups_pending;
  logic config_write;
  logic transfer_start;
  logic [CONFIG_BITS-1:0] config_snapshot;

  always_comb begin
    config_write = 1'b0;
    if (write_access) begin
      case (reg_addr)
        CONTROL, META_BASE_LO, META_BASE_HI, FREE_BASE_LO, FREE_BASE_HI, FREE_GROUPS, WATERMARK:
          config_write = 1'b1;
        default:
          config_write = 1'b0;
      endcase
    end
  end

  // Actions, as {CLEAR_LOST, START, INVALIDATE}, and the FREE_GROUPS flag
  // An action or a FREE_GROUPS count written while the core is in reset is
  // dropped, and one written while the core's reload is still open waits for
  // the next transfer, so that the core never takes either from before its
  // reset. The count is not reloaded like the other registers, because a core
  // reset empties the allocator and software rebuilds the free list after it.
  logic [2:0] action_written;
  logic [2:0] action_pending;
  logic free_groups_update;
  logic action_ready;

  assign action_ready = core_running_cfg & ~reload_req_cfg;
  assign action_written = (write_access && reg_addr == CONTROL && core_running_cfg) ? reg_wdata[3:1] : 3'd0;
  assign free_groups_update = write_access && reg_addr == FREE_GROUPS && core_running_cfg;

  assign transfer_start = ~config_req & ~config_ack_cfg
                          & (transfer_pending | reload_req_cfg
                             | (((|action_pending) | free_groups_pending) & action_ready));

  logic register_clk;

  cmt_clock_gate u_register_gate (
    .clock(clk_cfg),
    .enable(~cfg_rst_n | write_access),
    .test_enable(scan_en),
    .gated_clock(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!cfg_rst_n) begin
      control_quiesce <= 1'b0;
      meta_base_low <= '0;
      meta_base_high <= '0;
      free_base_low <= '0;
      free_base_high <= '0;
      free_groups_written <= '0;
      watermark_register <= '0;
      written <= '0;
    end else begin
      case (reg_addr)
        CONTROL: begin
          control_quiesce <= reg_wdata[0];
          written[WRITTEN_CONTROL] <= 1'b1;
        end
        META_BASE_LO: begin
          meta_base_low <= reg_wdata[31:6];
          written[WRITTEN_META_LOW] <= 1'b1;
        end
        META_BASE_HI: begin
          meta_base_high <= reg_wdata[15:0];
          written[WRITTEN_META_HIGH] <= 1'b1;
        end
        FREE_BASE_LO: begin
          free_base_low <= reg_wdata[31:5];
          written[WRITTEN_FREE_LOW] <= 1'b1;
        end
        FREE_BASE_HI: begin
          free_base_high <= reg_wdata[15:0];
          written[WRITTEN_FREE_HIGH] <= 1'b1;
        end
        FREE_GROUPS: free_groups_written <= reg_wdata[25:0];
        WATERMARK: begin
          watermark_register <= reg_wdata[15:0];
          written[WRITTEN_WATERMARK] <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      transfer_pending <= 1'b0;
      action_pending <= 3'd0;
      free_groups_pending <= 1'b0;
      config_req <= 1'b0;
    end else begin
      // A write in the start cycle goes into the next transfer
      transfer_pending <= config_write | (transfer_pending & ~transfer_start);
      action_pending <= action_written
                        | (action_pending & {3{core_running_cfg & ~(transfer_start & action_ready)}});
      free_groups_pending <= free_groups_update
                             | (free_groups_pending & core_running_cfg & ~(transfer_start & action_ready));

      if (transfer_start) begin
        config_req <= 1'b1;
      end else if (config_ack_cfg) begin
        config_req <= 1'b0;
      end
    end
  end

  logic config_snapshot_clk;

  cmt_clock_gate u_config_snapshot_gate (
    .clock(clk_cfg),
    .enable(transfer_start),
    .test_enable(scan_en),
    .gated_clock(config_snapshot_clk)
  );

  always_ff @(posedge config_snapshot_clk) begin
    config_snapshot <= {free_groups_pending & action_ready, free_groups_written, watermark_register,
                        free_base_high, free_base_low, meta_base_high, meta_base_low,
                        action_pending & {3{action_ready}}, control_quiesce, written};
  end

  // Status copy in clk_cfg
  logic [STATUS_BITS-1:0] status_snapshot;
  logic [STATUS_BITS-3:0] status_copy;
  logic copy_started;
  logic copy_lost;
  logic [31:0] copy_count_lost;
  logic [31:0] copy_corrected;
  logic [31:0] copy_range;
  logic [31:0] copy_axi;
  logic [31:0] copy_ecc;
  logic [31:0] copy_nospace;
  logic [5:0] copy_cached;
  logic [25:0] copy_free_groups;
  logic copy_low_free;
  logic copy_idle;
  logic copy_ready;

  // STARTED and LOST read 0 while the core is in reset. Their copies are
  // also cleared then, so that a copy taken just before the reset cannot
  // bring them back when it ends.
  logic status_load;
  logic status_copy_clk;

  assign status_load = status_req_cfg & ~status_ack;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      status_ack <= 1'b0;
      copy_started <= 1'b0;
      copy_lost <= 1'b0;
    end else begin
      status_ack <= status_req_cfg;
      if (status_load) begin
        {copy_lost, copy_started} <= status_snapshot[STATUS_BITS-1:STATUS_BITS-2];
      end
      if (!core_running_cfg) begin
        copy_started <= 1'b0;
        copy_lost <= 1'b0;
      end
    end
  end

  cmt_clock_gate u_status_copy_gate (
    .clock(clk_cfg),
    .enable(~cfg_rst_n | status_load),
    .test_enable(scan_en),
    .gated_clock(status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (!cfg_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_snapshot[STATUS_BITS-3:0];
    end
  end

  assign {copy_count_lost, copy_corrected, copy_range, copy_axi, copy_ecc, copy_nospace,
          copy_cached, copy_free_groups, copy_low_free, copy_idle, copy_ready} = status_copy;

  // Read data and acknowledge
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      CONTROL: read_value = {31'd0, control_quiesce};
      STATUS: read_value = {26'd0, copy_lost & core_running_cfg, copy_started & core_running_cfg,
                            ~core_running_cfg, copy_low_free, copy_idle, copy_ready & core_running_cfg};
      META_BASE_LO: read_value = {meta_base_low, 6'd0};
      META_BASE_HI: read_value = {16'd0, meta_base_high};
      FREE_BASE_LO: read_value = {free_base_low, 5'd0};
      FREE_BASE_HI: read_value = {16'd0, free_base_high};
      FREE_GROUPS: read_value = {6'd0, copy_free_groups};
      WATERMARK: read_value = {16'd0, watermark_register};
      FREE_CACHED: read_value = {26'd0, copy_cached};
      COUNT_NOSPACE: read_value = copy_nospace;
      COUNT_ECC: read_value = copy_ecc;
      COUNT_AXI: read_value = copy_axi;
      COUNT_RANGE: read_value = copy_range;
      COUNT_CORRECTED: read_value = copy_corrected;
      COUNT_LOST: read_value = copy_count_lost;
      default: read_value = 32'd0;
    endcase
  end

  logic read_clk;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  cmt_clock_gate u_read_gate (
    .clock(clk_cfg),
    .enable(~cfg_rst_n | (access & ~reg_write)),
    .test_enable(scan_en),
    .gated_clock(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!cfg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // Configuration copy in clk_core
  logic config_capture;
  logic snapshot_free_groups_valid;
  logic [25:0] snapshot_free_groups;
  logic [15:0] snapshot_watermark;
  logic [42:0] snapshot_free_base;
  logic [41:0] snapshot_meta_base;
  logic [2:0] snapshot_action;
  logic snapshot_quiesce;
  logic [5:0] snapshot_written;

  assign config_capture = config_req_core & ~config_ack;
  assign {snapshot_free_groups_valid, snapshot_free_groups, snapshot_watermark,
          snapshot_free_base, snapshot_meta_base, snapshot_action,
          snapshot_quiesce, snapshot_written} = config_snapshot;

  // The reload request is set by reset, so the core asks for the whole
  // configuration again every time it leaves reset. A register that has not
  // been written since the last cfg reset is left as it is, so a cfg reset
  // followed by a single write cannot clear the others. The transfer that
  // completes the reload may have been started before the reset, so its
  // actions and its FREE_GROUPS count are ignored.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      reload_req <= 1'b1;
      invalidate <= 1'b0;
      clear_lost <= 1'b0;
      started <= 1'b0;
      free_groups_load <= 1'b0;
    end else begin
      config_ack <= config_req_core;
      invalidate <= config_capture & ~reload_req & snapshot_action[0];
      clear_lost <= config_capture & ~reload_req & snapshot_action[2];
      started <= started | (config_capture & ~reload_req & snapshot_action[1]);
      free_groups_load <= config_capture & ~reload_req & snapshot_free_groups_valid;
      if (config_capture) begin
        reload_req <= 1'b0;
      end
    end
  end

  logic config_copy_clk;

  cmt_clock_gate u_config_copy_gate (
    .clock(clk_core),
    .enable(~core_rst_n | config_capture),
    .test_enable(scan_en),
    .gated_clock(config_copy_clk)
  );

  always_ff @(posedge config_copy_clk) begin
    if (!core_rst_n) begin
      quiesce <= 1'b0;
      meta_base <= '0;
      free_base <= '0;
      watermark <= '0;
    end else begin
      if (snapshot_written[WRITTEN_CONTROL]) begin
        quiesce <= snapshot_quiesce;
      end
      if (snapshot_written[WRITTEN_META_LOW]) begin
        meta_base[25:0] <= snapshot_meta_base[25:0];
      end
      if (snapshot_written[WRITTEN_META_HIGH]) begin
        meta_base[41:26] <= snapshot_meta_base[41:26];
      end
      if (snapshot_written[WRITTEN_FREE_LOW]) begin
        free_base[26:0] <= snapshot_free_base[26:0];
      end
      if (snapshot_written[WRITTEN_FREE_HIGH]) begin
        free_base[42:27] <= snapshot_free_base[42:27];
      end
      if (snapshot_written[WRITTEN_WATERMARK]) begin
        watermark <= snapshot_watermark;
      end
    end
  end

  always_ff @(posedge config_copy_clk) begin
    if (config_capture) begin
      free_groups_value <= snapshot_free_groups;
    end
  end

  assign reload_done = ~reload_req;

  // Status snapshot in clk_core
  logic [5:0] status_timer;
  logic status_start;

  assign status_start = (status_timer == 6'd0) & ~status_req & ~status_ack_core;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      status_timer <= 6'd0;
      status_req <= 1'b0;
    end else begin
      status_timer <= status_timer + 6'd1;
      if (status_start) begin
        status_req <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

  logic status_snapshot_clk;

  cmt_clock_gate u_status_snapshot_gate (
    .clock(clk_core),
    .enable(status_start),
    .test_enable(scan_en),
    .gated_clock(status_snapshot_clk)
  );

  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot <= {status_lost, started, count_lost, count_corrected, count_range, count_axi,
                        count_ecc, count_nospace, status_cached, status_free_groups, status_low_free,
                        status_idle, status_ready};
  end

endmodule
