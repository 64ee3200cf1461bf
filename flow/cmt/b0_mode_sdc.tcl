# Constraints of one mode as sign-off reads them, resolved on a routed database
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CMT_VIEW_DATABASE)
read_spef $::env(CMT_VIEW_SPEF)

# The flow leaves scan_en free, sign-off holds it by case analysis, and the
# hand-off takes sign-off's reading. The port delays follow the tree.
set ::env(CMT_SCAN_FREE) 0
set ::env(SIGNOFF_MODE) $::env(CMT_VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(CMT_VIEW_SDC)
