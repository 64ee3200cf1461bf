// Reset synchronizer: asynchronous assert, release after two clock edges

module cmt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // In scan mode the flops are never cleared and the output is held released,
  // so the reset net is controlled by the scan pattern, not by rst_n.
  assign clear_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | scan_mode;

endmodule
