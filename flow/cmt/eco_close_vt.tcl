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
# A clock pin over 50 um from its leaf driver whose slew is near the limit
# gets that driver in the fast Vt, for its stronger edge: in run 33,
# u_cmd_merge.repack_give, 57 um from its leaf, read 70.0 ps here at the
# slow corner and 62.3 ps at sign-off's typical corner, over 60 ps.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 65.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [centre $driver] x y
  lassign [centre [$iterm getInst]] register_x register_y
  if {abs($x - $register_x) + abs($y - $register_y) <= 50.0} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF.*)_(R|L)$} $master -> base]} {
    set slew [get_property $pin slew_max]
    $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
    puts [format "eco: %s %s to %s_SL for %s, clock slew %.1f ps before, %.1f ps after" [$inst getName] $master $base [get_full_name $pin] $slew [get_property $pin slew_max]]
  }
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
