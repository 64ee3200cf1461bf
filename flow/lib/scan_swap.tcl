# Swap the flops for their scan twins once the floorplan is in place
source $::env(FLOW_LIB)/scan.tcl
swap_scan_flops
