# Top level cmt of the CMT engine, revision A0.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.8888

# clk_core and clk_cfg, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional port budgets. One figure per interface binds both directions.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "repack_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["host_*", "media_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Shift port budgets, 40% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput on hits and unloaded hit latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_hit_translations_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 14

# Outline at RTL freeze: the 2:1 die that follows from the slices at 52%, two rows
# of four with channels of at most 12 um, the spine and the two end strips,
# about 686 x 343 um; 4.5% either way.
[[goal]]
figure = "die_area_um2"
min = 224000
max = 246000
