# Top level cmt, revision B0, made by ECO on A0's routed database
include = ["signoff/cmt_b0.limits.toml", "signoff/cmt.common.toml"]

# A build folder other than build/ is given with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/cmt/results/1_2_yosys.v"
odb = "$build/cmt_b0/results/6_final.odb"
gds = "$build/cmt_b0/results/6_final.gds"

# The constraints hold the host inputs and media outputs to the B0 figures in
# both revisions, so B0 takes A0's modes and constraints unchanged.

# ECO rules
# B0 may add buffers and resize cells, and moves the media command pins to the
# north edge. Everything else must match A0 as routed: the slices and every
# other cell stay where they are, the clock tree keeps its cells and sinks,
# and the other pins keep their shapes and their order on each edge.
[frozen]
start = "$build/cmt/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["media_*", "axi_araddr[0]", "hold24069", "hold24070", "hold24078"]
reason = "the media command port moves from the east edge to the north edge above the north-east slice for the B0 stepping (media_*), and on the east edge the lowest AXI read pin (axi_araddr[0]) now follows the last repack pin, since the media pins between them have left; neither pin changes place; and the three buffers that A0's flow put on the media_cmd_ready input for port hold (hold24069, hold24070, hold24078) are taken off, since B0's corridor buffer and M7 wire give that input the delay they gave: run 48 read 104.2 ps of hold through them at the fast corner, and its setup into the media_data registers missed by 11.4 ps with them"
