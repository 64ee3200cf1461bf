# B0: detailed route of the media nets around A0's wires
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/b0_guard.tcl
source [file dirname [info script]]/../lib/held_route.tcl

read_db $::env(RESULTS_DIR)/6_1_b0_eco.odb
set block [ord::get_db_block]

# Route around A0's held wires, the guard in place
set markers [held_detailed_route $block b0_held_wires $::env(REPORTS_DIR)/b0_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {$markers > 0 && [another_pass_allowed]} {
  puts "b0: $markers routing violations after pass $::env(CMT_ROUTE_PASS)"
  route_again $block $::env(REPORTS_DIR)/b0_route_drc.rpt $::env(RESULTS_DIR)/6_1_b0_eco.odb $::env(RESULTS_DIR)/b0_route_again
  exit
}

# Guard off
set corridor {}
foreach side {west south east north} {
  set property [odb::dbIntProperty_find $block b0_corridor_$side]
  if {$property eq "NULL"} {
    utl::error FLW 941 "The ECO session left no corridor on the block."
  }
  lappend corridor [$property getValue]
}
puts "b0: [remove_guard {*}$corridor] guard obstructions removed"

set markers [route_markers $::env(REPORTS_DIR)/b0_route_drc.rpt]
puts "b0: $markers routing violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/6_1_eco-failed.odb
  error "b0: the detailed route left $markers violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/b0_antennas.log

write_db $::env(RESULTS_DIR)/6_1_b0_route.odb
