// AXI4 manager for metadata and the media free list. Slice requests wait in
// two credited slots per slice at their column and move east on a registered
// chain into a landing buffer, for which each column holds two credits. From
// the landing buffer and the allocator we issue reads and writes. Write words
// come back on a second registered chain after meta_wgrant and are packed
// into two 256-bit beats, and each read beat goes out to the slices as two
// 128-bit words on one broadcast register.

module cmt_axi_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] meta_req_valid,
  input  logic [7:0] meta_req_write,
  input  logic [7:0][36:0] meta_req_page,
  output logic [7:0] meta_req_credit,
  input  logic [7:0] meta_wvalid,
  input  logic [7:0][127:0] meta_wdata,
  output logic [7:0] meta_wgrant,
  output logic [7:0] meta_rvalid,
  output logic [127:0] meta_rdata,
  output logic meta_rerror,
  output logic [7:0] meta_bvalid,
  output logic meta_berror,

  input  logic refill_request,
  input  logic [25:0] refill_group,
  output logic refill_accept,
  output logic refill_valid,
  output logic refill_error,
  output logic [255:0] refill_data,
  input  logic spill_request,
  input  logic [25:0] spill_group,
  input  logic [255:0] spill_data,
  output logic spill_accept,
  output logic spill_done,
  output logic spill_error,

  input  logic [41:0] meta_base,
  input  logic [42:0] free_base,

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

  output logic busy
);

  localparam logic [3:0] FREE_LIST_ID = 4'd8;

  // Request slots, two for each slice
  logic [7:0][37:0] slot_head;
  logic [7:0] slot_empty;
  logic [7:0] slot_pop;

  for (genvar slice = 0; slice < 8; slice++) begin : gen_slot
    logic [1:0] unused_count;

    cmt_fifo #(
      .WIDTH(38),
      .DEPTH(2)
    ) u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(meta_req_valid[slice]),
      .push_data({meta_req_write[slice], meta_req_page[slice]}),
      .pop(slot_pop[slice]),
      .head(slot_head[slice]),
      .empty(slot_empty[slice]),
      .count(unused_count)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_req_credit <= 8'd0;
    end else begin
      meta_req_credit <= slot_pop;
    end
  end

  // Request chain, one register per column
  logic [3:0] chain_valid;
  logic [3:0][40:0] chain_entry;
  logic [3:0][1:0] landing_credit;
  logic [3:0] landing_return;
  logic [3:0] prefer_south;

  for (genvar column = 0; column < 4; column++) begin : gen_request_chain
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    logic west_valid;
    logic [40:0] west_entry;
    logic open_slot;
    logic pick_south;
    logic insert;
    logic entry_clk;

    if (column == 0) begin : gen_west_end
      assign west_valid = 1'b0;
      assign west_entry = '0;
    end else begin : gen_link
      assign west_valid = chain_valid[column-1];
      assign west_entry = chain_entry[column-1];
    end

    assign open_slot = ~west_valid & (landing_credit[column] != 2'd0);
    assign pick_south = ~slot_empty[SOUTH] & (slot_empty[NORTH] | prefer_south[column]);
    assign insert = open_slot & ~(slot_empty[NORTH] & slot_empty[SOUTH]);
    assign slot_pop[NORTH] = insert & ~pick_south;
    assign slot_pop[SOUTH] = insert & pick_south;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[column] <= 1'b0;
        landing_credit[column] <= 2'd2;
        prefer_south[column] <= 1'b0;
      end else begin
        chain_valid[column] <= west_valid | insert;
        landing_credit[column] <= landing_credit[column] - {1'b0, insert}
                                  + {1'b0, landing_return[column]};
        if (insert) begin
          prefer_south[column] <= ~pick_south;
        end
      end
    end

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(west_valid | insert),
      .test_enable(scan_en),
      .gated_clock(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (west_valid) begin
        chain_entry[column] <= west_entry;
      end else begin
        chain_entry[column] <= pick_south ? {3'(SOUTH), slot_head[SOUTH]}
                                          : {3'(NORTH), slot_head[NORTH]};
      end
    end
  end

  // Landing buffer at the east end
  logic [40:0] landing_head;
  logic landing_empty;
  logic landing_pop;
  logic [3:0] unused_landing_count;
  logic [2:0] landing_slice;
  logic landing_write;
  logic [36:0] landing_page;

  cmt_fifo #(
    .WIDTH(41),
    .DEPTH(8)
  ) u_landing (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(chain_valid[3]),
    .push_data(chain_entry[3]),
    .pop(landing_pop),
    .head(landing_head),
    .empty(landing_empty),
    .count(unused_landing_count)
  );

  assign {landing_slice, landing_write, landing_page} = landing_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_return <= 4'd0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        landing_return[column] <= landing_pop && (landing_slice[2:1] == 2'(column));
      end
    end
  end

  // Read and write address issue
  logic write_idle;
  logic fetch_issue;
  logic write_issue;
  logic read_free;
  logic write_free;
  logic arlen_one;
  logic awlen_one;

  assign read_free = ~axi_arvalid;
  assign write_free = ~axi_awvalid & write_idle;
  assign refill_accept = refill_request & read_free;
  assign fetch_issue = ~landing_empty & ~landing_write & read_free & ~refill_request;
  assign spill_accept = spill_request & write_free;
  assign write_issue = ~landing_empty & landing_write & write_free & ~spill_request;
  assign landing_pop = fetch_issue | write_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_awvalid <= 1'b0;
      meta_wgrant <= 8'd0;
    end else begin
      axi_arvalid <= refill_accept | fetch_issue | (axi_arvalid & ~axi_arready);
      axi_awvalid <= spill_accept | write_issue | (axi_awvalid & ~axi_awready);
      for (int slice = 0; slice < 8; slice++) begin
        meta_wgrant[slice] <= write_issue && (landing_slice == 3'(slice));
      end
    end
  end

  logic read_address_clk;
  logic write_address_clk;

  cmt_clock_gate u_read_address_gate (
    .clock(clk),
    .enable(refill_accept | fetch_issue),
    .test_enable(scan_en),
    .gated_clock(read_address_clk)
  );

  cmt_clock_gate u_write_address_gate (
    .clock(clk),
    .enable(spill_accept | write_issue),
    .test_enable(scan_en),
    .gated_clock(write_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (refill_accept) begin
      axi_arid <= FREE_LIST_ID;
      axi_araddr <= {free_base + {17'd0, refill_group}, 5'd0};
      arlen_one <= 1'b0;
    end else begin
      axi_arid <= {1'b0, landing_slice};
      axi_araddr <= {meta_base + {5'd0, landing_page}, 6'd0};
      arlen_one <= 1'b1;
    end
  end

  always_ff @(posedge write_address_clk) begin
    if (spill_accept) begin
      axi_awid <= FREE_LIST_ID;
      axi_awaddr <= {free_base + {17'd0, spill_group}, 5'd0};
      awlen_one <= 1'b0;
    end else begin
      axi_awid <= {1'b0, landing_slice};
      axi_awaddr <= {meta_base + {5'd0, landing_page}, 6'd0};
      awlen_one <= 1'b1;
    end
  end

  assign axi_arlen = {7'd0, arlen_one};
  assign axi_awlen = {7'd0, awlen_one};
  assign axi_arsize = 3'd5;
  assign axi_awsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // Write word chain, one register per column
  logic [3:0] word_valid;
  logic [3:0][127:0] word_data;

  for (genvar column = 0; column < 4; column++) begin : gen_word_chain
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    logic west_valid;
    logic [127:0] west_data;

    if (column == 0) begin : gen_west_end
      assign west_valid = 1'b0;
      assign west_data = '0;
    end else begin : gen_link
      assign west_valid = word_valid[column-1];
      assign west_data = word_data[column-1];
    end

    // Only the granted slice sends words, so at most one source is valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid[column] <= 1'b0;
      end else begin
        word_valid[column] <= meta_wvalid[NORTH] | meta_wvalid[SOUTH] | west_valid;
      end
    end

    // The data register loads every cycle and word_valid says whether it
    // holds a word. A hold path would loop each flop through its own mux,
    // which the placer left between two columns.
    always_ff @(posedge clk) begin
      if (meta_wvalid[NORTH]) begin
        word_data[column] <= meta_wdata[NORTH];
      end else if (meta_wvalid[SOUTH]) begin
        word_data[column] <= meta_wdata[SOUTH];
      end else begin
        word_data[column] <= west_data;
      end
    end
  end

  // Write beats
  logic [1:0] word_index;
  logic second_beat_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_idle <= 1'b1;
      axi_wvalid <= 1'b0;
      word_index <= 2'd0;
      second_beat_full <= 1'b0;
    end else begin
      if (spill_accept | write_issue) begin
        write_idle <= 1'b0;
      end
      if (write_issue) begin
        word_index <= 2'd0;
      end
      if (word_valid[3]) begin
        word_index <= word_index + 2'd1;
        if (word_index == 2'd3) begin
          second_beat_full <= 1'b1;
        end
      end

      // The first beat forms only while no beat is pending, so these cases exclude each other
      if (spill_accept) begin
        axi_wvalid <= 1'b1;
      end else if (word_valid[3] && word_index == 2'd1) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wvalid & axi_wready) begin
        axi_wvalid <= 1'b0;
        if (axi_wlast) begin
          write_idle <= 1'b1;
        end
      end else if (~axi_wvalid & second_beat_full) begin
        axi_wvalid <= 1'b1;
        second_beat_full <= 1'b0;
      end
    end
  end

  // One gate for each 128-bit half of the data and second-beat registers,
  // open exactly in the cycles in which that half is written.
  logic second_beat_load;
  logic [3:0] word_load;
  logic [3:0] half_load;
  logic [3:0] half_clk;
  logic [1:0][127:0] first_beat;
  logic [1:0][127:0] second_beat;

  assign second_beat_load = ~spill_accept & ~word_valid[3] & ~axi_wvalid & second_beat_full;
  assign half_load[0] = spill_accept | word_load[0] | second_beat_load;
  assign half_load[1] = spill_accept | word_load[1] | second_beat_load;
  assign half_load[2] = word_load[2];
  assign half_load[3] = word_load[3];

  for (genvar half = 0; half < 4; half++) begin : gen_half
    assign word_load[half] = ~spill_accept & word_valid[3] & (word_index == 2'(half));

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(half_load[half]),
      .test_enable(scan_en),
      .gated_clock(half_clk[half])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : gen_beat
    logic [127:0] first_stored;
    logic [127:0] second_stored;

    always_ff @(posedge half_clk[half]) begin
      if (spill_accept) begin
        first_stored <= spill_data[128*half +: 128];
      end else if (word_load[half]) begin
        first_stored <= word_data[3];
      end else begin
        first_stored <= second_beat[half];
      end
    end

    always_ff @(posedge half_clk[half + 2]) begin
      second_stored <= word_data[3];
    end

    assign first_beat[half] = first_stored;
    assign second_beat[half] = second_stored;
  end

  assign axi_wdata = first_beat;

  // The last flag shares the upper half's gate
  always_ff @(posedge half_clk[1]) begin
    axi_wlast <= ~word_load[1];
  end

  // Read beats, each sent to the slices as two words
  logic beat_valid;
  logic [255:0] beat_data;
  logic [3:0] beat_id;
  logic beat_error;
  logic beat_last;
  logic beat_half;
  logic beat_capture;
  logic beat_done;
  logic beat_to_slice;
  logic [7:0] error_seen;
  logic word_error;
  logic beat_valid_next;
  logic beat_half_next;
  logic beat_free_list_next;

  assign beat_capture = axi_rvalid & axi_rready;
  assign beat_to_slice = ~beat_id[3];
  assign beat_done = beat_valid & (~beat_to_slice | beat_half);
  assign word_error = beat_error | error_seen[beat_id[2:0]];

  assign beat_valid_next = (beat_valid & ~beat_done) | beat_capture;
  assign beat_half_next = beat_capture ? 1'b0 : (beat_valid & beat_to_slice & ~beat_half);
  assign beat_free_list_next = beat_capture ? axi_rid[3] : beat_id[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_half <= 1'b0;
      axi_rready <= 1'b0;
      error_seen <= 8'd0;
      meta_rvalid <= 8'd0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_half <= beat_half_next;
      // A beat leaves within the next cycle when it is the free list's, or
      // when its second word goes out then, so the next beat may come in.
      axi_rready <= ~beat_valid_next | beat_free_list_next | beat_half_next;
      meta_rvalid <= 8'd0;
      if (beat_valid & beat_to_slice) begin
        meta_rvalid[beat_id[2:0]] <= 1'b1;
        if (beat_half) begin
          error_seen[beat_id[2:0]] <= ~beat_last & word_error;
        end
      end
    end
  end

  // The beat register is free whenever axi_rready is set, so it takes the R
  // channel on that alone and axi_rvalid reaches only the control flops.
  always_ff @(posedge clk) begin
    if (axi_rready) begin
      beat_data <= axi_rdata;
      beat_id <= axi_rid;
      beat_error <= |axi_rresp;
      beat_last <= axi_rlast;
    end
  end

  logic word_clk;

  cmt_clock_gate u_word_gate (
    .clock(clk),
    .enable(beat_valid & beat_to_slice),
    .test_enable(scan_en),
    .gated_clock(word_clk)
  );

  always_ff @(posedge word_clk) begin
    meta_rdata <= beat_half ? beat_data[255:128] : beat_data[127:0];
    meta_rerror <= word_error;
  end

  // A free-list beat leaves in the cycle it is held, straight into the allocator
  assign refill_valid = beat_valid & (beat_id == FREE_LIST_ID);
  assign refill_data = beat_data;
  assign refill_error = beat_error;

  // Write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      meta_bvalid <= 8'd0;
      spill_done <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      for (int slice = 0; slice < 8; slice++) begin
        meta_bvalid[slice] <= axi_bvalid && axi_bready && (axi_bid == 4'(slice));
      end
      spill_done <= axi_bvalid & axi_bready & (axi_bid == FREE_LIST_ID);
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid & axi_bready) begin
      meta_berror <= |axi_bresp;
      spill_error <= |axi_bresp;
    end
  end

  // Open transactions
  // A completion is counted one cycle after its handshake, so the R and B
  // inputs reach one flop each and not the counters. The counts then stay
  // nonzero a cycle longer, which only lengthens busy.
  logic [6:0] reads_open;
  logic [6:0] writes_open;
  logic read_closed;
  logic write_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= 7'd0;
      writes_open <= 7'd0;
      read_closed <= 1'b0;
      write_closed <= 1'b0;
    end else begin
      read_closed <= beat_capture & axi_rlast;
      write_closed <= axi_bvalid & axi_bready;
      reads_open <= reads_open + {6'd0, refill_accept | fetch_issue} - {6'd0, read_closed};
      writes_open <= writes_open + {6'd0, spill_accept | write_issue} - {6'd0, write_closed};
    end
  end

  assign busy = ~(&slot_empty) | (|chain_valid) | ~landing_empty | axi_arvalid | axi_awvalid
                | ~write_idle | beat_valid | (|meta_rvalid) | (|word_valid)
                | (reads_open != 7'd0) | (writes_open != 7'd0);

endmodule
