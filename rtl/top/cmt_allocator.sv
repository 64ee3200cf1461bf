// Free-chunk allocator. Cached pointers live in a 24-entry stack, which takes
// returned chunks and serves takes first, and in an 8-entry refill group that
// is loaded from one free-list beat. A refill reads a group when the cache runs
// low and a spill writes the bottom eight stack entries when the stack is full.
// No refill is issued while a spill waits for its write response, because AXI
// does not order the read behind the write.

module cmt_allocator (
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] alloc_req,
  output logic [7:0] alloc_grant,
  output logic [27:0] alloc_chunk,
  output logic alloc_empty,

  input  logic return_valid,
  input  logic [27:0] return_chunk,

  output logic refill_request,
  output logic [23:0] refill_group,
  input  logic refill_accept,
  input  logic refill_valid,
  input  logic refill_error,
  input  logic [255:0] refill_data,
  output logic spill_request,
  output logic [23:0] spill_group,
  output logic [255:0] spill_data,
  input  logic spill_accept,
  input  logic spill_done,
  input  logic spill_error,

  input  logic free_groups_load,
  input  logic [23:0] free_groups_value,
  input  logic [15:0] watermark,

  output logic [4:0] stack_count,
  output logic [23:0] free_groups,
  output logic [5:0] cached,
  output logic low_free,
  output logic busy
);

  localparam int STACK_DEPTH = 24;
  localparam int GROUP_SIZE = 8;
  localparam logic [4:0] REFILL_LEVEL = 5'd8;

  logic [27:0] stack [STACK_DEPTH];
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
  assign answer_empty = ~stack_ready & ~group_ready & (free_groups == 24'd0) & ~refill_busy & ~spill_busy;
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

  always_ff @(posedge clk) begin
    if (serve) begin
      alloc_empty <= ~stack_ready & ~group_ready;
      if (stack_ready) begin
        alloc_chunk <= stack[0];
      end else if (group_ready) begin
        alloc_chunk <= group[0];
      end else begin
        alloc_chunk <= 28'd0;
      end
    end
  end

  // Pointer stack, top at entry 0
  always_ff @(posedge clk) begin
    if (return_valid) begin
      stack[0] <= return_chunk;
      if (!from_stack) begin
        for (int entry = 1; entry < STACK_DEPTH; entry++) begin
          stack[entry] <= stack[entry-1];
        end
      end
    end else if (from_stack) begin
      for (int entry = 0; entry < STACK_DEPTH - 1; entry++) begin
        stack[entry] <= stack[entry+1];
      end
    end
  end

  // Refill group, next pointer at entry 0
  always_ff @(posedge clk) begin
    if (refill_valid) begin
      for (int entry = 0; entry < GROUP_SIZE; entry++) begin
        group[entry] <= refill_data[32*entry +: 28];
      end
    end else if (from_group) begin
      for (int entry = 0; entry < GROUP_SIZE - 1; entry++) begin
        group[entry] <= group[entry+1];
      end
    end
  end

  // Counts and free-list state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_count <= 5'd0;
      group_count <= 4'd0;
      free_groups <= 24'd0;
      refill_busy <= 1'b0;
      spill_busy <= 1'b0;
      low_free <= 1'b0;
    end else begin
      stack_count <= stack_count + {4'd0, return_valid} - {4'd0, from_stack}
                     - (spill_accept ? 5'd8 : 5'd0);

      if (refill_valid) begin
        group_count <= refill_error ? 4'd0 : 4'd8;
      end else if (from_group) begin
        group_count <= group_count - 4'd1;
      end

      // A failed spill leaves a group in media that must not be read back
      if (free_groups_load) begin
        free_groups <= free_groups_value;
      end else begin
        free_groups <= free_groups + {23'd0, spill_accept} - {23'd0, refill_accept}
                       - {23'd0, spill_done & spill_error};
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

      low_free <= ({free_groups, 3'd0} + {21'd0, cached}) < {11'd0, watermark};
    end
  end

  // Free-list requests to the AXI port
  assign refill_request = (stack_count < REFILL_LEVEL) & ~group_ready & (free_groups != 24'd0)
                          & ~refill_busy & ~spill_busy;
  assign refill_group = free_groups - 24'd1;
  assign spill_request = (stack_count == 5'(STACK_DEPTH)) & ~spill_busy & ~refill_busy;
  assign spill_group = free_groups;

  for (genvar entry = 0; entry < GROUP_SIZE; entry++) begin : gen_spill_data
    assign spill_data[32*entry +: 32] = {4'd0, stack[STACK_DEPTH - GROUP_SIZE + entry]};
  end

  assign cached = {1'b0, stack_count} + {2'd0, group_count};
  assign busy = refill_busy | spill_busy | (|pending) | (|alloc_grant);

endmodule
