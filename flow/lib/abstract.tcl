# Views of a level for the level above: Liberty for the corner of this
# session, and the LEF once, from the slow session.
#
# Run once for each corner (CORNERS=slow, then fast, then typ). With several
# corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top. CMT_VIEWS drops the
# driving cells from the constraints, since write_timing_model would
# otherwise count the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set stage $::env(CMT_VIEW_STAGE)

# The placed views serve only synthesis at the top and go to a folder of
# their own.
set folder $::env(RESULTS_DIR)
if {$stage eq "3_place"} {
  set folder $::env(RESULTS_DIR)/early
  file mkdir $folder
}
set stem $folder/$::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(CMT_VIEWS) 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views take the extracted parasitics of the final report.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}

# The top balances its own registers to the mean clock arrival at this
# level's registers, taken from its clock pin at the slow corner.
if {$corner eq "slow" && $stage eq "6_final"} {
  set latency [open ${stem}_latency.txt w]
  puts $latency [format %.1f [mean_clock_arrival clk_core]]
  close $latency
}
