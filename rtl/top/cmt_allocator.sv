// Free-chunk allocator. Cached pointers live in a 24-entry stack, which takes
// returned chunks and serves takes first, and in an 8-entry refill group that
// is loaded from one free-list beat. A refill reads a group when the cache runs
// low and a spill writes the bottom eight stack entries when the stack is full.
// No refill is issued while a spill waits for its write response, because AXI
// does not order the read behind the write.

module cmt_allocator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] alloc_req,
  output logic [7:0] alloc_grant,
  output logic [27:0] alloc_chunk,
  output logic alloc_empty,

  input  logic return_valid,
  input  logic [27:0] return_chunk,

  output logic refill_request,
  output logic [25:0] refill_group,
  input  logic refill_accept,
  input  logic refill_valid,
  input  logic refill_error,
  input  logic [255:0] refill_data,
  output logic spill_request,
  output logic [25:0] spill_group,
  output logic [255:0] spill_data,
  input  logic spill_accept,
  input  logic spill_done,
  input  logic spill_error,

  input  logic free_groups_load,
  input  logic [25:0] free_groups_value,
  input  logic [15:0] watermark,

  output logic [4:0] stack_count,
  output logic [25:0] free_groups,
  output logic [5:0] cached,
  output logic low_free,
  output logic busy
);

  localparam int STACK_DEPTH = 24;
  localparam int GROUP_SIZE = 8;
  localparam logic [4:0] REFILL_LEVEL = 5'd8;

  logic [STACK_DEPTH-1:0][27:0] stack;
  logic [27:0] group [GROUP_SIZE];
  logic [3:0] group_count;
  logic refill_busy;
  logic spill_busy;

  // Take arbitration
  // Whether any take waits is kept in its own flop, because the stack shift
  // enables hang on it and the round-robin search is too slow in front of them.
  logic [7:0] pending;
  logic [7:0] pending_next;
  logic waiting;
  logic [2:0] last_served;
  logic [2:0] chosen;
  logic found;
  logic stack_ready;
  logic group_ready;
  logic answer_empty;
  logic serve;
  logic from_stack;
  logic from_group;

  always_comb begin
    chosen = last_served;
    found = 1'b0;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!found && pending[3'(int'(last_served) + offset)]) begin
        chosen = 3'(int'(last_served) + offset);
        found = 1'b1;
      end
    end
  end

  // A spill removes the bottom of the stack in the cycle it is accepted, so
  // takes wait for that cycle.
  assign stack_ready = (stack_count != 5'd0);
  assign group_ready = (group_count != 4'd0);
  assign answer_empty = ~stack_ready & ~group_ready & (free_groups == 26'd0) & ~refill_busy & ~spill_busy;
  assign serve = waiting & ~spill_accept & (stack_ready | group_ready | answer_empty);
  assign from_stack = waiting & ~spill_accept & stack_ready;
  assign from_group = waiting & ~spill_accept & ~stack_ready & group_ready;

  always_comb begin
    pending_next = pending | alloc_req;
    for (int slice = 0; slice < 8; slice++) begin
      if (serve && chosen == 3'(slice)) begin
        pending_next[slice] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
      waiting <= 1'b0;
      last_served <= 3'd7;
      alloc_grant <= 8'd0;
    end else begin
      pending <= pending_next;
      waiting <= |pending_next;
      alloc_grant <= 8'd0;
      if (serve) begin
        alloc_grant[chosen] <= 1'b1;
        last_served <= chosen;
      end
    end
  end

  logic answer_clk;

  cmt_clock_gate u_answer_gate (
    .clock(clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clock(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    alloc_empty <= ~stack_ready & ~group_ready;
    if (stack_ready) begin
      alloc_chunk <= stack[0];
    end else if (group_ready) begin
      alloc_chunk <= group[0];
    end else begin
      alloc_chunk <= 28'd0;
    end
  end

  // Pointer stack, top at entry 0
  // The stack moves as a whole, but it is split over three gates of eight
  // entries to keep the clock tree below each gate small.
  logic stack_move;
  logic [2:0] stack_clk;

  assign stack_move = return_valid | from_stack;

  for (genvar part = 0; part < 3; part++) begin : gen_stack_gate
    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(stack_move),
      .test_enable(scan_en),
      .gated_clock(stack_clk[part])
    );
  end

  for (genvar entry = 0; entry < STACK_DEPTH; entry++) begin : gen_stack
    logic [27:0] stored;

    if (entry == 0) begin : gen_top
      always_ff @(posedge stack_clk[0]) begin
        if (return_valid) begin
          stored <= return_chunk;
        end else begin
          stored <= stack[1];
        end
      end
    end else if (entry < STACK_DEPTH - 1) begin : gen_middle
      always_ff @(posedge stack_clk[entry / 8]) begin
        if (!return_valid) begin
          stored <= stack[entry+1];
        end else if (!from_stack) begin
          stored <= stack[entry-1];
        end
      end
    end else begin : gen_bottom
      always_ff @(posedge stack_clk[2]) begin
        if (!from_stack) begin
          stored <= stack[entry-1];
        end
      end
    end

    assign stack[entry] = stored;
  end

  // Refill group, next pointer at entry 0
  logic group_clk;

  cmt_clock_gate u_group_gate (
    .clock(clk),
    .enable(refill_valid | from_group),
    .test_enable(scan_en),
    .gated_clock(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (refill_valid) begin
      for (int entry = 0; entry < GROUP_SIZE; entry++) begin
        group[entry] <= refill_data[32*entry +: 28];
      end
    end else begin
      for (int entry = 0; entry < GROUP_SIZE - 1; entry++) begin
        group[entry] <= group[entry+1];
      end
    end
  end

  // Next counts
  logic [4:0] stack_count_next;
  logic spill_busy_next;
  logic refill_busy_next;

  assign stack_count_next = stack_count + {4'd0, return_valid} - {4'd0, from_stack}
                            - (spill_accept ? 5'd8 : 5'd0);
  assign spill_busy_next = spill_accept | (spill_busy & ~spill_done);
  assign refill_busy_next = refill_accept | (refill_busy & ~refill_valid);

  // Counts and free-list state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_count <= 5'd0;
      group_count <= 4'd0;
      free_groups <= 26'd0;
      refill_busy <= 1'b0;
      spill_busy <= 1'b0;
      low_free <= 1'b0;
    end else begin
      stack_count <= stack_count_next;

      if (refill_valid) begin
        group_count <= refill_error ? 4'd0 : 4'd8;
      end else if (from_group) begin
        group_count <= group_count - 4'd1;
      end

      // A failed spill leaves a group in media that must not be read back
      if (free_groups_load) begin
        free_groups <= free_groups_value;
      end else begin
        free_groups <= free_groups + {25'd0, spill_accept} - {25'd0, refill_accept}
                       - {25'd0, spill_done & spill_error};
      end

      if (refill_accept) begin
        refill_busy <= 1'b1;
      end else if (refill_valid) begin
        refill_busy <= 1'b0;
      end

      if (spill_accept) begin
        spill_busy <= 1'b1;
      end else if (spill_done) begin
        spill_busy <= 1'b0;
      end

      // 30 bits, since 8 * FREE_GROUPS plus a full cache reaches 2^29
      low_free <= ({1'b0, free_groups, 3'd0} + {24'd0, cached}) < {14'd0, watermark};
    end
  end

  // Free-list requests to the AXI port
  assign refill_request = (stack_count < REFILL_LEVEL) & ~group_ready & (free_groups != 26'd0)
                          & ~refill_busy & ~spill_busy;
  assign refill_group = free_groups - 26'd1;

  // The spill request comes from a flop, set from the next counts, because
  // it selects the AXI port's write data across the die (run 20 missed
  // setup by 44.7 ps from stack_count into axi_wdata).
  // The count has room for every group that 28-bit chunk pointers can fill
  // (2^25), so only a written count can stand at its largest value. No spill
  // is made from there, so that the count never wraps and no group is lost.
  logic free_groups_full;

  assign free_groups_full = &free_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_request <= 1'b0;
    end else begin
      spill_request <= (stack_count_next == 5'(STACK_DEPTH)) & ~spill_busy_next & ~refill_busy_next
                       & ~free_groups_full;
    end
  end

  assign spill_group = free_groups;

  for (genvar entry = 0; entry < GROUP_SIZE; entry++) begin : gen_spill_data
    assign spill_data[32*entry +: 32] = {4'd0, stack[STACK_DEPTH - GROUP_SIZE + entry]};
  end

  assign cached = {1'b0, stack_count} + {2'd0, group_count};
  assign busy = refill_busy | spill_busy | (|pending) | (|alloc_grant);

endmodule
