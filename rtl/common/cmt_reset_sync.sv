// Reset synchronizer: the pin is sampled like any other asynchronous input, so
// the reset behind it enters and leaves on clock edges

module cmt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear, because an assertion between edges would reach the
  // synchronous resets behind it on a path that no clock edge times.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // held released in scan mode, so the scan pattern controls the reset net
  assign rst_sync_n = stage2 | scan_mode;

endmodule
