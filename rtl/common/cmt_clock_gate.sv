// Integrated clock gate; test_enable holds the clock on during scan shift
module cmt_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
