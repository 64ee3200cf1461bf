# B0: held route of the nets that the timing session merged, then their
# timing and the last Vt swaps on the media paths
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/pins.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/vt_swaps.tcl
source [file dirname [info script]]/b0_sta.tcl
source [file dirname [info script]]/../lib/held_route.tcl

read_db $::env(RESULTS_DIR)/6_1_b0_timing.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route
set to_route [unrouted_nets $block]
puts "b0: [llength $to_route] nets to route again: [lrange [lsort $to_route] 0 19]"
if {[llength $to_route]} {
  set markers [held_detailed_route $block b0_reroute_held_wires $::env(REPORTS_DIR)/b0_reroute_drc.rpt -drc_report_iter_step 1 -verbose 1]
  if {$markers > 0 && [another_pass_allowed]} {
    puts "b0: $markers routing violations after pass $::env(CMT_ROUTE_PASS)"
    route_again $block $::env(REPORTS_DIR)/b0_reroute_drc.rpt $::env(RESULTS_DIR)/6_1_b0_timing.odb $::env(RESULTS_DIR)/b0_reroute_again
    exit
  }
  set markers [route_markers $::env(REPORTS_DIR)/b0_reroute_drc.rpt]
  puts "b0: $markers routing violations"
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/6_1_b0_reroute-failed.odb
    error "b0: the detailed route left $markers violations"
  }
  set unrouted [unrouted_nets $block]
  if {[llength $unrouted]} {
    error "b0: [llength $unrouted] nets left without wires, among them [lrange [lsort $unrouted] 0 19]"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/b0_reroute_antennas.log
}

# Timing
b0_parasitics 6_1_b0_reroute
set ports [ports_matching $::env(CMT_B0_PORTS)]
set outputs [get_ports -quiet -filter "direction == output" $ports]
set inputs [get_ports -quiet -filter "direction == input" $ports]
report_media_paths $outputs $inputs
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators
if {[media_setup_swaps $outputs $inputs 3.0]} {
  report_media_paths $outputs $inputs
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}
if {[media_slew_swaps 300.0]} {
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Pins as placed
foreach name $ports {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      puts [format "b0: pin %s %s %.3f %.3f" $name [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
  }
}

write_db $::env(RESULTS_DIR)/6_1_eco.odb
file copy -force $::env(RESULTS_DIR)/6_1_b0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
