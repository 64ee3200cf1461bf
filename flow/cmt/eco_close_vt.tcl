# Last Vt pass of the routed top, which changes no wire: port budgets from
# sign-off's reference registers on the routed parasitics, port skew by the
# clock cells, then setup and port hold by the data cells
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/links.tcl
source [file dirname [info script]]/port_skew.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/vt_swaps.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set stem $::env(CMT_CLOSE_STEM)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
# The route moves the mean clock arrival, and with it sign-off's picks:
# they are found again here, as sign-off will find them.
read_signoff_budgets $::env(RESULTS_DIR)/${stem}_budgets.sdc $::env(RESULTS_DIR)/${stem}_vt_budgets.sdc $::env(RESULTS_DIR)/${stem}.spef
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Clock cells
# A swap that leaves hold worse than before and under 3 ps goes back.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
balance_port_registers $block
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst hold %.2f ps before, %.2f ps after" $hold_before $hold_after]
if {$hold_after < min($hold_before, 3.0)} {
  dict for {inst master} $before {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts [format "eco: clock swaps taken back, worst hold %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Data cells, as after the route, now against sign-off's picks
setup_swaps 5
port_hold_swaps 12
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
