# The finished top read again with the slice's current abstract
# A database keeps the slice LEF that its floorplan read, and the slice's
# own last ECO raised the LEF's obstructions by 0.072 um after the top was
# placed. A DEF of the top read over the current LEFs gives a database on
# the current abstract, with the same cells, pins and wires.
if {$::env(CMT_REFRESH_STEP) eq "def"} {
  read_db $::env(RESULTS_DIR)/6_2_finish.odb
  write_def $::env(RESULTS_DIR)/6_3_refresh.def
  exit
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_3_refresh.def

# Power grid additions on M8, which no signal wire uses
source [file join [file dirname [info script]] pdn_eco.tcl]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_2_finish.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
