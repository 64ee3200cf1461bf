module counter (clk_core,
    enable,
    rst_core_n,
    done,
    count);
 input clk_core;
 input enable;
 input rst_core_n;
 output done;
 output [1:0] count;

 wire _0_;

 DFFHQNx1_ASAP7_75t_R \count_q[0]$_DFF_P_  (.CLK(clk_core),
    .D(_0_),
    .QN(count[0]));
endmodule
