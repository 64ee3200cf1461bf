# Lanes, spine and port links of the top, for its ECO stages
#
# Columns and rows of slices leave vertical lanes (strips and channels) and
# the spine between the rows. A wire between two lanes of one row either
# crosses the slices between them above their obstructions or goes round by
# the spine, so a planned path keeps to the lanes and the spine.

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc floorplan_lanes {block} {
  set die [$block getDieArea]
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
      lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  set columns [lsort -real -index 0 -unique $columns]
  set ::rows [lsort -real -index 0 -unique $rows]
  set ::lanes {}
  set left 0.0
  foreach column $columns {
    lappend ::lanes [list $left [lindex $column 0]]
    set left [lindex $column 1]
  }
  lappend ::lanes [list $left [microns [$die xMax]]]
  set ::spine [list [lindex $::rows 0 1] [lindex $::rows 1 0]]
  puts "links: lanes $::lanes, spine $::spine"
}

proc lane_of {x} {
  set index 0
  foreach lane $::lanes {
    if {$x >= [lindex $lane 0] - 1.0 && $x <= [lindex $lane 1] + 1.0} {
      return $index
    }
    incr index
  }
  return -1
}

proc row_of {y} {
  set index 0
  foreach row $::rows {
    if {$y >= [lindex $row 0] - 0.5 && $y <= [lindex $row 1] + 0.5} {
      return $index
    }
    incr index
  }
  return -1
}

# Where a point enters the spine: straight up or down its own lane
proc spine_entry {point} {
  lassign $point x y
  set row [row_of $y]
  if {$row < 0} {
    return $point
  }
  set lane [lane_of $x]
  if {$lane >= 0} {
    lassign [lindex $::lanes $lane] low high
    set x [expr {min(max($x, $low + 2.0), $high - 2.0)}]
  }
  set y [expr {$row == 0 ? [lindex $::spine 0] + 3.0 : [lindex $::spine 1] - 3.0}]
  return [list $x $y]
}

# Path between two points by the lanes and the spine; straight within a lane
proc planned_path {start finish} {
  lassign $start x1 y1
  lassign $finish x2 y2
  set row [row_of $y1]
  if {$row >= 0 && $row == [row_of $y2] && [lane_of $x1] == [lane_of $x2]} {
    return [list $start [list $x1 $y2] $finish]
  }
  set entry [spine_entry $start]
  set exit [spine_entry $finish]
  return [list $start $entry [list [lindex $exit 0] [lindex $entry 1]] $exit $finish]
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Point at a distance along a polyline
proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length && $length > 0} {
      set fraction [expr {$distance / $length}]
      return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The repeaters between a port and its first real pin, in signal order, and
# that pin: {repeaters end}
proc port_link {bterm} {
  set net [$bterm getNet]
  set repeaters {}
  set end ""
  if {[$bterm getIoType] eq "INPUT"} {
    # The port's own net holds its one BTerm, the nets after it none; run
    # 31's and 33's stages asked for one BTerm on every net, so an input
    # link ended after its first repeater without an end and was never
    # spread.
    while {[llength [sinks_of $net]] == 1 && [llength [$net getBTerms]] <= 1} {
      set sink [lindex [sinks_of $net] 0]
      set inst [$sink getInst]
      if {![is_repeater $inst]} {
        set end $sink
        break
      }
      lappend repeaters $inst
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
  } else {
    while {[set driver [driver_of $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {![is_repeater $inst] || [llength [sinks_of $net]] + [llength [$net getBTerms]] != 1} {
        set end $driver
        break
      }
      set repeaters [linsert $repeaters 0 $inst]
      set input [input_of $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list $repeaters $end]
}
