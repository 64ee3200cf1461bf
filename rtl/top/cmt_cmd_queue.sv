// Command queue of one slice, with each entry on its own gated clock

module cmt_cmd_queue #(
  parameter int WIDTH = 102,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic arrive,
  input  logic [WIDTH-1:0] arrive_data,
  input  logic keep,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;

  // Every arrival is written into the free slot under the write pointer, and
  // the pointer moves only when the command stays. The gate enables then
  // depend on the slice's output register alone, not on the column grant.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(arrive && (write_pointer == POINTER_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clock(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrive_data;
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (keep) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + COUNT_BITS'(keep) - COUNT_BITS'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign empty = (count == '0);

endmodule
