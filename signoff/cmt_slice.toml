# Partition cmt_slice, as implemented
include = "signoff/cmt_slice.limits.toml"
design = "designs/cmt_slice.json"

[files]
synth = "build/cmt_slice/results/1_2_yosys.v"
odb = "build/cmt_slice/results/6_final.odb"
gds = "build/cmt_slice/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cmt_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmt_slice.sdc"]

# Forward progress of a miss
# The design's bench is held to twelve runs, so the starving-miss run forms a second bench. It stands
# in the top like the first, and every copy of the slice is tested.
[[extra_bench]]
top = "cmt_tb"
files = ["rtl/common/cmt_sync.sv", "rtl/common/cmt_reset_sync.sv", "rtl/top/cmt_allocator.sv", "rtl/top/cmt_axi_port.sv",
         "rtl/top/cmt_cmd_merge.sv", "rtl/top/cmt_cmd_queue.sv", "rtl/top/cmt_fifo.sv", "rtl/top/cmt_ingress.sv",
         "rtl/top/cmt_reg_block.sv", "rtl/top/cmt_status.sv", "rtl/top/cmt.sv", "tb/cmt_tb_pkg.sv", "tb/cmt_tb.sv"]
plusargs = ["+test=starve +seed=18", "+test=miss_hold +seed=21"]

# SRAMs, with our own models in place of the kit's
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Port budgets, which the partition's constraints derive
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# Outputs fixed by the command format
[[allow]]
what = "constant_output"
names = ["cmd_data[93]", "cmd_data[94]", "cmd_data[95]"]
reason = "these are the low bits of a media command's second length, which counts whole 8-byte units and never overlaps a repack field"
