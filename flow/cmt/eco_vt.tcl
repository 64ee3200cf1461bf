# Vt swaps on the finished top: faster cells on setup misses, slower ones on
# port hold misses. Twins share one layout, so no wire changes.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_2_finish.spef
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

proc swap {cell from to} {
  set master [get_property $cell ref_name]
  if {![regexp "^(.*)_${from}\$" $master -> base] || [regexp {^(S?DFF|SDF|ICG)} $master]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_$to]
  if {$twin eq "NULL"} {
    return 0
  }
  [sta::sta_to_db_inst $cell] swapMaster $twin
  puts "eco: [get_full_name $cell] $master to ${base}_$to"
  return 1
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  return [lsort -unique $cells]
}

# Setup
# Margin of 5 ps, since sign-off counts the port budgets from its own mean
# clock arrival.
for {set pass 0} {$pass < 3} {incr pass} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 100 -endpoint_path_count 1] {
    foreach cell [path_cells $path] {
      foreach from {R L} {
        incr swapped [swap $cell $from SL]
      }
    }
  }
  report_worst_slack -max -digits 4
  if {$swapped == 0} {
    break
  }
}

# Hold at the ports
# Sign-off's mean clock arrival at the fast corner lay 11.6 ps earlier than
# this session's in run 26, so paths from input ports keep 20 ps.
set swapped 0
foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max 20 -group_path_count 100 -endpoint_path_count 1] {
  foreach cell [path_cells $path] {
    foreach from {SL L} {
      incr swapped [swap $cell $from R]
    }
  }
}
puts "eco: $swapped cells on port hold paths made slower"
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5 -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
