// Both resets enter through a plain two-flop synchronizer of their own clock
module cmt (clk_core, clk_cfg, rst_core_n, rst_cfg_n, scan_mode, data, core_q, cfg_q);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input scan_mode;
  input data;
  output core_q;
  output cfg_q;
  wire core_pin;
  wire core_stage1_n;
  wire core_stage1;
  wire core_stage2_n;
  wire core_stage2;
  wire core_reset_n;
  wire core_next;
  wire core_q_n;
  wire cfg_stage1_n;
  wire cfg_stage1;
  wire cfg_stage2_n;
  wire cfg_stage2;
  wire cfg_reset_n;
  wire cfg_next;
  wire cfg_q_n;

  // core
  BUFx2_ASAP7_75t_L input_core (.A(rst_core_n), .Y(core_pin));
  DFFHQNx1_ASAP7_75t_L core_sync_stage1 (.CLK(clk_core), .D(core_pin), .QN(core_stage1_n));
  INVx1_ASAP7_75t_R core_sync_invert1 (.A(core_stage1_n), .Y(core_stage1));
  DFFHQNx1_ASAP7_75t_L core_sync_stage2 (.CLK(clk_core), .D(core_stage1), .QN(core_stage2_n));
  INVx1_ASAP7_75t_R core_sync_invert2 (.A(core_stage2_n), .Y(core_stage2));
  OR2x2_ASAP7_75t_R core_scan_hold (.A(core_stage2), .B(scan_mode), .Y(core_reset_n));
  AND2x2_ASAP7_75t_R core_clear (.A(data), .B(core_reset_n), .Y(core_next));
  DFFHQNx1_ASAP7_75t_L core_register (.CLK(clk_core), .D(core_next), .QN(core_q_n));
  INVx1_ASAP7_75t_R core_output (.A(core_q_n), .Y(core_q));

  // cfg
  DFFHQNx1_ASAP7_75t_L cfg_sync_stage1 (.CLK(clk_cfg), .D(rst_cfg_n), .QN(cfg_stage1_n));
  INVx1_ASAP7_75t_R cfg_sync_invert1 (.A(cfg_stage1_n), .Y(cfg_stage1));
  DFFHQNx1_ASAP7_75t_L cfg_sync_stage2 (.CLK(clk_cfg), .D(cfg_stage1), .QN(cfg_stage2_n));
  INVx1_ASAP7_75t_R cfg_sync_invert2 (.A(cfg_stage2_n), .Y(cfg_stage2));
  OR2x2_ASAP7_75t_R cfg_scan_hold (.A(cfg_stage2), .B(scan_mode), .Y(cfg_reset_n));
  AND2x2_ASAP7_75t_R cfg_clear (.A(data), .B(cfg_reset_n), .Y(cfg_next));
  DFFHQNx1_ASAP7_75t_L cfg_register (.CLK(clk_cfg), .D(cfg_next), .QN(cfg_q_n));
  INVx1_ASAP7_75t_R cfg_output (.A(cfg_q_n), .Y(cfg_q));
endmodule
