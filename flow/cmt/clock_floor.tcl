# Clock floor and ceiling of the top's own registers
#
# Flat skew counts the top's registers and the slices' together. The slices
# keep their own tree, so the top's registers must arrive inside a window
# around the slices' span: run 37's flat check read the slices from 491.0 to
# 579.0 ps at the slow corner, and the top from 455.1 ps (the port groups'
# clock gates and leaves) to 586.0 ps (three closing-stage clock buffers).
# Cells of the top's tree that drive no slice are first moved to a slower
# Vt from the root down, which changes no wire, then get a delay buffer
# ahead of them where that is not enough, and the cells over late registers
# go the other way. A change that would take a register past the other
# bound, or cost a launching register more setup slack than it has, is
# taken back.

source [file dirname [info script]]/vt_swaps.tcl

proc floor_clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  return [$inst findITerm A]
}

proc floor_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

# A buffer of the given cell ahead of a clock cell's input, at its place
proc floor_buffer_ahead {block node cell name} {
  set input [floor_clock_input $node]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pin $input] -location [centre $node] \
    -buffer_name $name -net_name ${name}_net]
  return [$block findInst [get_full_name $buffer]]
}

# Takes such a buffer back: the clock cell's input goes back to the net
# that fed the buffer.
proc floor_take_back {node buffer} {
  set input [floor_clock_input $node]
  set net [$input getNet]
  set upstream [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $upstream
}

proc floor_range {sinks} {
  set early 1e9
  set late -1e9
  foreach sink $sinks {
    set arrival [get_property [sta_pin $sink] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Worst setup slack of the paths that the registers under a cell launch
proc floor_launch_slack {sinks} {
  set worst 1e9
  foreach sink $sinks {
    set output [output_of [$sink getInst]]
    if {$output eq "NULL"} {
      continue
    }
    set slack [get_property [sta_pin $output] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc floor_twins {master faster} {
  if {![regexp {^(.*)_(R|L|SL)$} $master -> base vt]} {
    return {}
  }
  set order [expr {$faster ? {R L SL} : {SL L R}}]
  set twins {}
  foreach twin [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
    lappend twins ${base}_$twin
  }
  return [lreverse $twins]
}

proc clock_floor {block floor ceiling setup_margin} {
  set db [ord::get_db]

  # Tree above every clk_core register of the top
  set under [dict create]
  set children [dict create]
  set roots [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    if {$sink eq "NULL" || [[[$sink getInst] getMaster] isBlock] || ![is_register [$sink getInst]]} {
      continue
    }
    set child ""
    set node [floor_driver $sink]
    while {$node ne "NULL"} {
      dict lappend under $node $sink
      if {$child ne ""} {
        dict set children $node $child 1
      }
      set child $node
      set input [floor_clock_input $node]
      if {$input eq "NULL"} {
        break
      }
      set node [floor_driver $input]
    }
    if {$child ne ""} {
      dict set roots $child 1
    }
  }

  # Cells that also clock a slice stay as they are.
  set shared [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set node [floor_driver $iterm]
      while {$node ne "NULL" && ![dict exists $shared $node]} {
        dict set shared $node 1
        set input [floor_clock_input $node]
        if {$input eq "NULL"} {
          break
        }
        set node [floor_driver $input]
      }
    }
  }

  # Root first
  set order {}
  set queue [dict keys $roots]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $node
    if {[dict exists $children $node]} {
      lappend queue {*}[dict keys [dict get $children $node]]
    }
  }
  set cells {}
  foreach node $order {
    if {![dict exists $shared $node] && [regexp {^(BUF|ICG)} [[$node getMaster] getName]]} {
      lappend cells $node
    }
  }
  set all {}
  foreach root [dict keys $roots] {
    lappend all {*}[dict get $under $root]
  }
  lassign [floor_range $all] early late
  puts [format "floor: %d registers from %.1f to %.1f ps under %d clock cells, %d of them free; floor %.1f ps, ceiling %.1f ps" \
    [llength $all] $early $late [dict size $under] [llength $cells] $floor $ceiling]

  # Slower Vt
  set swapped 0
  foreach node $cells {
    set sinks [dict get $under $node]
    lassign [floor_range $sinks] early late
    if {$early >= $floor} {
      continue
    }
    set master [[$node getMaster] getName]
    set budget [expr {[floor_launch_slack $sinks] - $setup_margin}]
    set best $master
    foreach twin [lreverse [floor_twins $master 0]] {
      $node swapMaster [$db findMaster $twin]
      lassign [floor_range $sinks] new_early new_late
      if {$new_late > $ceiling || $new_early - $early > $budget} {
        break
      }
      set best $twin
      if {$new_early >= $floor} {
        break
      }
    }
    $node swapMaster [$db findMaster $best]
    if {$best ne $master} {
      incr swapped
    }
  }

  # Delay buffers ahead of the cells still early
  set candidates {BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  set added {}
  foreach node $cells {
    set sinks [dict get $under $node]
    lassign [floor_range $sinks] early late
    if {$early >= $floor - 1.0} {
      continue
    }
    set budget [expr {[floor_launch_slack $sinks] - $setup_margin}]
    set inst [floor_buffer_ahead $block $node [lindex $candidates 0] clk_floor_[llength $added]]
    set best ""
    foreach candidate $candidates {
      $inst swapMaster [$db findMaster $candidate]
      lassign [floor_range $sinks] new_early new_late
      if {$new_late > $ceiling || $new_early - $early > $budget} {
        break
      }
      set best $candidate
      if {$new_early >= $floor} {
        break
      }
    }
    if {$best eq ""} {
      floor_take_back $node $inst
      continue
    }
    $inst swapMaster [$db findMaster $best]
    lappend added $inst
  }

  # Late registers: their cells to a faster Vt, from the leaf up
  set hastened 0
  foreach node [lreverse $cells] {
    set sinks [dict get $under $node]
    lassign [floor_range $sinks] early late
    if {$late <= $ceiling} {
      continue
    }
    set master [[$node getMaster] getName]
    foreach twin [floor_twins $master 1] {
      $node swapMaster [$db findMaster $twin]
      lassign [floor_range $sinks] new_early new_late
      if {$new_early < $floor} {
        $node swapMaster [$db findMaster $master]
        break
      }
      if {$new_late <= $ceiling} {
        break
      }
    }
    if {[[$node getMaster] getName] ne $master} {
      incr hastened
    }
  }

  # A late register's own clock buffer far from its leaf gets a repeater
  # ahead of it, which shortens the wire that the leaf drives.
  foreach node [lreverse $cells] {
    set sinks [dict get $under $node]
    lassign [floor_range $sinks] early late
    if {$late <= $ceiling || ![string match BUF* [[$node getMaster] getName]]} {
      continue
    }
    set inst [floor_buffer_ahead $block $node BUFx3_ASAP7_75t_SL clk_floor_[llength $added]]
    set best ""
    foreach candidate {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {
      $inst swapMaster [$db findMaster $candidate]
      lassign [floor_range $sinks] new_early new_late
      if {$new_late <= $ceiling && $new_early >= $floor} {
        set best $candidate
        break
      }
    }
    if {$best eq ""} {
      floor_take_back $node $inst
      continue
    }
    $inst swapMaster [$db findMaster $best]
    lappend added $inst
  }

  lassign [floor_range $all] early late
  set low 0
  set high 0
  foreach sink $all {
    set arrival [get_property [sta_pin $sink] arrival_max_rise]
    if {$arrival < $floor} {
      incr low
    }
    if {$arrival > $ceiling} {
      incr high
    }
  }
  puts [format "floor: %d cells to a slower Vt, %d to a faster one, %d buffers; registers from %.1f to %.1f ps, %d under the floor, %d over the ceiling" \
    $swapped $hastened [llength $added] $early $late $low $high]
  return $added
}

# Hold that the floor costs
# A later capture clock takes hold slack from the paths that end under a
# lifted cell. Their data cells move to the slow Vt first, which changes no
# wire, wherever setup keeps its margin; the buffers of the hold pass that
# follows mend the rest.
proc floor_hold_swaps {hold_margin setup_margin} {
  set swapped 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0

    # A swap frees the timer's paths, so their cells are listed first.
    set lists {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set launch ""
      if {![get_property $start is_port]} {
        set launch [get_cells -of_objects $start]
      }
      lappend lists [list [path_cells $path] $launch]
    }
    foreach entry $lists {
      lassign $entry cells launch
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set done {}
      foreach cell $cells {
        set master [get_property $cell ref_name]
        foreach from {SL L} {
          if {[swap $cell $from R]} {
            lappend done [list $cell $master]
          }
        }
      }

      # A scan input has no data cell between the registers, so the
      # launching register takes the slow Vt too, for its longer
      # clock-to-output.
      if {$launch ne ""} {
        set master [get_property $launch ref_name]
        if {[regexp {^((S?DFF|SDF)\S*)_(SL|L)$} $master -> base]} {
          [sta::sta_to_db_inst $launch] swapMaster [[ord::get_db] findMaster ${base}_R]
          lappend done [list $launch $master]
        }
      }
      if {![llength $done]} {
        continue
      }
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < min($setup_before, $setup_margin)} {
        foreach pair $done {
          lassign $pair cell master
          [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
        }
        continue
      }
      incr changed [llength $done]
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  puts "floor: $swapped data cells to the slow Vt for hold"
  report_worst_slack -min -digits 4
}
