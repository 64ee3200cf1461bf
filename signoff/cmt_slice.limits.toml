# Partition cmt_slice of the CMT engine, placed eight times in cmt.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x28 = 0.5

# clk_core, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
