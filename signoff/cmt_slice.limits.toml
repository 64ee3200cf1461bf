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

# Outline at RTL freeze: 52% of the core in cells, taps and SRAMs, near-square.
# 10,759 um2 of cells, taps and SRAMs at the freeze give a core of about 143.9 um
# a side and a die of about 146.1 um with its ring, 21,345 um2; 3% either way.
[[goal]]
figure = "die_area_um2"
min = 20700
max = 22000
