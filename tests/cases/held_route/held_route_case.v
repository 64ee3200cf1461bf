// A small block for the held route's test: two accumulators and a
// comparator, enough nets for a detailed route of a few minutes' work.
module held_route_case (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] a,
  input  wire [7:0] b,
  output reg  [7:0] sum,
  output reg  [7:0] mix,
  output reg        over
);
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum  <= 8'd0;
      mix  <= 8'd0;
      over <= 1'b0;
    end else begin
      sum  <= sum + a;
      mix  <= (mix ^ b) + {mix[6:0], mix[7]};
      over <= sum > mix;
    end
  end
endmodule
