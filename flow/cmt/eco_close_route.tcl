# Route of the closing ECO's nets around the held wires, fill, then Vt swaps on the new parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/../lib/held_route.tcl
source [file dirname [info script]]/vt_swaps.tcl

set stem $::env(CMT_CLOSE_STEM)
read_db $::env(RESULTS_DIR)/${stem}_eco.odb
set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Route
# Only the changed nets are routed, around the others' held wires, when
# they are few. The held route's passes took 6 min for B0's 102 nets but
# 52 to 58 min for the top's 796 and 2,029 (runs 32 and 31), so with more
# than 200 nets to route, or with CMT_CLOSE_ROUTE_ALL set, every signal net
# is routed again from a new global route instead, as in the finishing
# stage.
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr to_route
  }
}
# A last round (CMT_CLOSE_ROUTE_HELD) always keeps the held wires.
set route_all [expr {[env_var_equals CMT_CLOSE_ROUTE_ALL 1] || ($to_route > 200 && ![env_var_equals CMT_CLOSE_ROUTE_HELD 1])}]
puts "eco: $to_route nets to route, [expr {$route_all ? {every net routed again} : {around the held wires}}]"
if {$route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
} else {
  set markers [held_detailed_route $block close_held_wires $::env(REPORTS_DIR)/${stem}_drc.rpt -drc_report_iter_step 1 -verbose 1]
  if {$markers > 0 && [another_pass_allowed]} {
    puts "eco: $markers routing violations after pass $::env(CMT_ROUTE_PASS)"
    route_again $block $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(RESULTS_DIR)/${stem}_eco.odb $::env(RESULTS_DIR)/${stem}_again
    exit
  }
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets left without wires, among them [lrange [lsort $unrouted] 0 19]"
}
set markers [route_markers $::env(REPORTS_DIR)/${stem}_drc.rpt]
puts "eco: $markers routing violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/${stem}-failed.odb
  error "eco: the detailed route left $markers violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Parasitics of a copy of the wires, since extraction reorders the wires it
# reads and drops the router's minimum-area patches.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/${stem}_budgets.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set originals {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    set copy [odb::dbWire_create $net]
    $copy append $wire
    dict set originals $net $wire
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}.spef
dict for {net wire} $originals {
  $net destroyParasitics
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
}
unset originals
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}.spef
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators

# Vt
# Twins share one layout, so no wire changes. Setup paths within 5 ps get
# the fast cells, and input paths within 12 ps of hold the slow ones.
setup_swaps 5
port_hold_swaps 12
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -from [all_inputs -no_clocks] -format end -group_path_count 5 -digits 1
report_check_types -max_slew -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(CMT_CLOSE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
