# Vt swaps of the closing stage, which change no wire since twins share one layout
#
# Registers and clock gates keep their Vt here; the clock cells' Vt is the
# port skew pass's (port_skew.tcl).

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

# The cells of setup paths within margin ps take the fast Vt, in up to
# three passes.
proc setup_swaps {margin} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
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
}

# The cells of input paths within margin ps of hold take the slow Vt.
proc port_hold_swaps {margin} {
  set swapped 0
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach cell [path_cells $path] {
      foreach from {SL L} {
        incr swapped [swap $cell $from R]
      }
    }
  }
  puts "eco: $swapped cells on port hold paths made slower"
  report_worst_slack -min -digits 4
}
