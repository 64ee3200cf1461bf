// Behavioural model of the 64x28 SRAM macro, replacing the kit's empty stub in simulation.
// A write stores wd_in as given. A read returns the word as it was before the edge, so a read
// of an address written at the same edge gets the old word. With ce_in low, rd_out keeps its value.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
