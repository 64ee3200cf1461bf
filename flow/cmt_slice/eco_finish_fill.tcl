# Route of the nets that the last timing ECO changed, then fill
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

source [file dirname [info script]]/../lib/held_route.tcl

read_db $::env(RESULTS_DIR)/6_2_finish_eco.odb
set block [ord::get_db_block]

# Route
# Only the nets without wires are routed, around the held wires of all
# others (flow/lib/held_route.tcl). A pass that leaves violations, with
# CMT_ROUTE_PASS at 1 or 2, clears the nets near them, gives every net new
# guides and leaves 6_2_finish_again for the Makefile, which runs this
# script again: in run 53 the new net of a slew buffer kept one M2 short
# against a held wire through five iterations of the router, each of which
# visits every tile of the slice (about 5 minutes beside the top's route).
# So the router stops after its fifth iteration: run 51's held route had
# cleared its 28 markers in two.
set report $::env(REPORTS_DIR)/6_2_finish_drc.rpt
set markers [held_detailed_route $block eco_held_wires $report -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1]
if {$markers > 0 && [another_pass_allowed]} {
  puts "eco: $markers routing violations after pass $::env(CMT_ROUTE_PASS)"
  route_again $block $report $::env(RESULTS_DIR)/6_2_finish_eco.odb $::env(RESULTS_DIR)/6_2_finish_again
  exit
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
puts "eco: $markers routing violations"
if {$markers > 0} {
  error "eco: the detailed route left $markers violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_2_finish_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set output $::env(RESULTS_DIR)/6_2_finish
if {[env_var_exists_and_non_empty CMT_FINISH_OUTPUT]} {
  set output $::env(CMT_FINISH_OUTPUT)
}
write_db $output.odb
if {$output ne "$::env(RESULTS_DIR)/6_2_finish"} {
  file copy -force $::env(RESULTS_DIR)/6_2_finish.sdc $output.sdc
}

# Timing on the new route
# The database is written, so extraction may reorder the wires here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_2_finish.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_2_finish.spef
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators -digits 4
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 4
