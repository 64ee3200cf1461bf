current_design counter
create_clock -name clk_core -period 0.889 [get_ports clk_core]
