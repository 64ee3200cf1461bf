// Slice reset registered on the ungated clock, and holding the entry clock gate open
module cmt_slice (clk_core, rst_core_n, wake, scan_en, data, q);
  input clk_core;
  input rst_core_n;
  input wake;
  input scan_en;
  input data;
  output q;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire reset_low;
  wire enable;
  wire clock;
  wire next;
  wire q_n;

  DFFHQNx1_ASAP7_75t_L reset_stage1 (.CLK(clk_core), .D(rst_core_n), .QN(stage1_n));
  INVx1_ASAP7_75t_R reset_invert1 (.A(stage1_n), .Y(stage1));
  DFFHQNx1_ASAP7_75t_L reset_stage2 (.CLK(clk_core), .D(stage1), .QN(stage2_n));
  INVx1_ASAP7_75t_R reset_pin_invert (.A(rst_core_n), .Y(reset_low));
  OR2x2_ASAP7_75t_R gate_enable (.A(wake), .B(reset_low), .Y(enable));
  ICGx1_ASAP7_75t_R entry_gate (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(clock));
  AND2x2_ASAP7_75t_R clear (.A(data), .B(stage2_n), .Y(next));
  DFFHQNx1_ASAP7_75t_L register (.CLK(clock), .D(next), .QN(q_n));
  INVx1_ASAP7_75t_R output_invert (.A(q_n), .Y(q));
endmodule
