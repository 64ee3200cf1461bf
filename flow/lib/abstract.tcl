# Views of a placed level for the level above: Liberty for the corner of
# this session, and the LEF once, from the slow session.
#
# Run once for each corner (CORNERS=slow, then CORNERS=fast). With both
# corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top. CMT_VIEWS drops the
# driving cells from the constraints, since write_timing_model would
# otherwise count the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set stem $::env(RESULTS_DIR)/$::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(CMT_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
