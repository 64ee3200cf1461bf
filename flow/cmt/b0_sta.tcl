# B0: timing of the routed media paths, shared by the ECO's sessions

# Media paths, setup and hold
proc report_media_paths {outputs inputs} {
  foreach delay {max min} {
    report_checks -to $outputs -path_delay $delay -format end -group_path_count 5
    report_checks -from $inputs -path_delay $delay -format end -group_path_count 5
  }
  report_checks -to $outputs -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -from $inputs -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -to $outputs -path_delay min -fields {slew cap fanout} -digits 1
  report_checks -from $inputs -path_delay min -fields {slew cap fanout} -digits 1
}

# Parasitics of the routed block, then the port budgets from the registers
# that sign-off picks on them (budgets.tcl). Extraction reorders every wire
# and drops the router's patches, so copies of the wires are extracted
# while the originals stay detached. Run 44's timing session kept A0's
# picks from the ECO's SDC: it read the media_cmd_valid output at +11.8 ps
# where sign-off, whose slow pick on B0 came 34.5 ps earlier, read
# -22.7 ps.
proc b0_parasitics {stem} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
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
  read_signoff_budgets $::env(RESULTS_DIR)/6_1_b0_eco.sdc $::env(RESULTS_DIR)/${stem}_budgets.sdc $::env(RESULTS_DIR)/${stem}.spef
  set_dont_use $::env(DONT_USE_CELLS)
}

# Setup by Vt: the cells of media paths within margin ps take SLVT, which
# has the same layout, so the route stands. Registers keep their Vt.
proc media_setup_swaps {outputs inputs margin} {
  # The cells are read off all paths before any swap: a new search, or a
  # swap, leaves the path ends found before it dangling, and reading one
  # then crashed the timer.
  set cells {}
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend cells {*}[path_cells $path_end]
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend cells {*}[path_cells $path_end]
  }
  set swapped 0
  foreach cell [lsort -unique $cells] {
    foreach from {R L} {
      incr swapped [swap $cell $from SL]
    }
  }
  puts "b0: $swapped cells on media paths within $margin ps swapped to SLVT"
  return $swapped
}

# Slew by Vt: a net of a corridor buffer, on either side, whose sinks see
# more than target ps gets its driver in SLVT, for the stronger edge. In
# run 44 the output wire from media_cmd_addr0[1]'s old output buffer to its
# corridor buffer reached b0_media_cmd_addr0_1_369/A at 326 ps against
# sign-off's 320 ps at the slow corner.
proc media_slew_swaps {target} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match b0_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  set swapped 0
  foreach net [dict keys $nets] {
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [get_cells -of_objects $pin]
      } elseif {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $target && $driver ne ""} {
      foreach from {R L} {
        if {[swap $driver $from SL]} {
          puts [format "b0: driver of %s to SLVT for %.1f ps of slew" [$net getName] $worst]
          incr swapped
        }
      }
    }
  }
  puts "b0: $swapped drivers of corridor nets swapped to SLVT for slew"
  return $swapped
}
