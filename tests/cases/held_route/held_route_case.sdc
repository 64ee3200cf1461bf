# Held route test case: one clock, loose budgets
create_clock -name clk -period 1.0 [get_ports clk]
set_input_delay 0.2 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0.2 -clock clk [all_outputs]
