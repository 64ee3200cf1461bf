# Stitch the chains once global placement has given every flop a place
source $::env(FLOW_LIB)/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH)

# Buffers from timing-driven placement and the stitch join the supplies
global_connect
