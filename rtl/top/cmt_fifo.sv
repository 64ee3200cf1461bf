// Flop FIFO with registered count; each entry's data flops sit on their own gated clock

module cmt_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(push && (write_pointer == POINTER_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clock(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign empty = (count == '0);

endmodule
