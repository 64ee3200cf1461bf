# New route of every net after the top's last timing ECO, then fill
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_2_finish_eco.odb
set block [ord::get_db_block]

# Route
# Unlike the slice's last stage, the top's moves cells, and the route of
# the changed nets beside every other net's held wires stood at 1,133
# markers 40% through its first pass, with the nets over the moved cells
# routed again too, and was stopped. So every signal net is routed again on
# the guides that the incremental global route left, as in the ECO stage.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_2_finish_drc.rpt -verbose 1

set markers 0
set report [open $::env(REPORTS_DIR)/6_2_finish_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "eco: $markers routing violations"
if {$markers > 0} {
  error "eco: the detailed route left $markers violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_2_finish_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_2_finish.odb

# Timing on the new route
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
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
