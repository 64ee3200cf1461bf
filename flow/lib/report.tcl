# Reports shared by both levels

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Boxes for layout_image.py
proc write_layout_boxes {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set kind macro
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[$master getType] eq "CORE"} {
      set kind cell
    } else {
      continue
    }
    set box [$inst getBBox]
    puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
  # Pins are drawn larger than life, or they would not show
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMax] > [$box xMin]} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $out "pin [um [expr {$x - 150}]] [um [expr {$y - 150}]] [um [expr {$x + 150}]] [um [expr {$y + 150}]]"
    }
  }
  close $out
}

# Cell counts by kind and threshold voltage, and the area they take
proc report_cell_mix {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  set counts [dict create]
  set vt [dict create L 0 R 0 SL 0]
  set cells 0
  set used 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
      dict incr counts macro
      set used [expr {$used + $area}]
      continue
    }
    set used [expr {$used + $area}]
    if {[$master getType] ne "CORE"} {
      dict incr counts tap
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name]} {
      dict incr counts scan_flop
    } elseif {[$master isSequential]} {
      dict incr counts other_sequential
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffer_inverter
    } else {
      dict incr counts logic
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
      dict incr vt $flavor
    }
  }
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "Standard cells: %d, %.0f um2" $cells [expr {$cell_area / $micron2}]]
  dict for {kind count} $counts {
    puts [format "  %-18s %6d" $kind $count]
  }
  dict for {flavor count} $vt {
    puts [format "  %-18s %6d  %5.1f%%" "${flavor}VT" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts [format "Utilization (cells, taps and macros over the core): %.1f%%" [expr {100.0 * $used / $core_area}]]
}

proc report_timing_summary {stage} {
  puts "\n$stage, both corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner $::env(CORNERS) {
    puts "\nWorst endpoints, $corner corner"
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end -digits 1
  }
  puts "\nWorst setup paths, slow corner"
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
