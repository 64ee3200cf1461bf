// Input port register and the request queue behind it.
// Every request from the top is captured by the port register. It goes on to c5 in the next cycle
// when the queue is empty and c5 takes it, and otherwise joins the queue. The queue shifts toward
// its head, so the head is a register and c5 sees it without a read multiplexer.
module cmt_input_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        port_valid,
  input  logic [63:0] port_request,

  output logic        head_valid,
  output logic [63:0] head_request,
  input  logic        take,

  // set that a waiting miss keeps new requests out of
  input  logic        hold_valid,
  input  logic [5:0]  hold_set,
  output logic        head_held,

  output logic        busy
);

  localparam int CountWidth = $clog2(DEPTH + 1);

  logic                  input_valid;
  logic [63:0]           input_request;
  logic [DEPTH-1:0]      queue_valid;
  logic [63:0]           queue_request [DEPTH];
  logic [CountWidth-1:0] count;

  // port register
  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= port_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (port_valid) begin
      input_request <= port_request;
    end
  end

  // head of the queue, or the port register when the queue is empty
  assign head_valid   = queue_valid[0] || input_valid;
  assign head_request = queue_valid[0] ? queue_request[0] : input_request;

  // The set is compared at both registers and then selected, which keeps the compare off the
  // loaded head multiplexer and lets it run beside the rest of the c5 pick.
  logic input_held;
  logic queue_held;

  assign input_held = hold_valid && input_request[28:23] == hold_set;
  assign queue_held = hold_valid && queue_request[0][28:23] == hold_set;
  assign head_held  = queue_valid[0] ? queue_held : input_held;

  logic pop;
  logic push;

  assign pop  = take && queue_valid[0];
  assign push = input_valid && !(take && !queue_valid[0]);

  // shift queue
  always_ff @(posedge clock) begin
    if (reset) begin
      queue_valid <= '0;
      count       <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && (CountWidth'(slot) == count - CountWidth'(pop))) begin
          queue_valid[slot] <= 1'b1;
        end else if (pop) begin
          queue_valid[slot] <= (slot < DEPTH - 1) ? queue_valid[slot + 1] : 1'b0;
        end
      end
      count <= count + CountWidth'(push) - CountWidth'(pop);
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && (CountWidth'(slot) == count - CountWidth'(pop))) begin
        queue_request[slot] <= input_request;
      end else if (pop && slot < DEPTH - 1) begin
        queue_request[slot] <= queue_request[slot + 1];
      end
    end
  end

  assign busy = input_valid || queue_valid[0];

endmodule
