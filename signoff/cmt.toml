# Top level cmt, revision A0, as implemented
include = "signoff/cmt.limits.toml"
design = "designs/cmt.json"

[files]
synth = "build/cmt/results/1_2_yosys.v"
odb = "build/cmt/results/6_final.odb"
gds = "build/cmt/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cmt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmt.sdc"]

# Partition and SRAMs
[[macro]]
name = "cmt_slice"
lef = "build/cmt_slice/results/cmt_slice.lef"
gds = "build/cmt_slice/results/6_final.gds"
lib = { slow = "build/cmt_slice/results/cmt_slice_slow.lib", typical = "build/cmt_slice/results/cmt_slice_typ.lib", fast = "build/cmt_slice/results/cmt_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into chains 0 to 39 after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and release through a two-flop synchronizer in their own domain; in shift, scan_mode blocks them ahead of the synchronizers"

# Crossings between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.config_req", "u_reg_block.config_ack", "u_reg_block.reload_req", "u_reg_block.status_req", "u_reg_block.status_ack", "core_hold[7]"]
reason = "requests and acknowledges of the configuration and status handshakes, and the core's out-of-reset flag, each through a cmt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.config_snapshot", "u_reg_block.status_snapshot"]
reason = "configuration and status words held stable for a whole handshake and loaded only on the synchronized request"

# The partition ties the low bits of a media command's second length to 0, so its view gives them no clock.
[[crossing]]
scheme = "static"
from = ["gen_slice[*].u_slice.cmd_data[93]", "gen_slice[*].u_slice.cmd_data[94]", "gen_slice[*].u_slice.cmd_data[95]"]
reason = "constant 0 from each slice, since the second length counts whole 8-byte units"

# Outputs fixed by the burst profile
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb"]
reason = "every burst is INCR with 32-byte beats and full strobes"

[[allow]]
what = "constant_output"
names = ["axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are one or two beats long, so the upper length bits are always 0"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "metadata and free list transfers are aligned to at least 32 bytes"

# Supplies
# The top takes the bump sites of each rail as power.sources, which are entered here with the top's power grid.
