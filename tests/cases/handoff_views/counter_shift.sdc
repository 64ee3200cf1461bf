current_design counter
create_clock -name clk_core -period 10.0 [get_ports clk_core]
