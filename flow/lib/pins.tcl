# Pin placement along one edge of the die

# Port names that match a pattern, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread names evenly over from..to (um) along an edge, taking the layers in
# turn and snapping each pin to a track of its layer.
proc place_edge_pins {names edge layers from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set length 0.2

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    set width [expr {[$tech_layer getWidth] / double($micron)}]

    if {$edge in {south north}} {
      lassign [$grid getGridPatternX 0] origin lines pitch
      set along [expr {($origin + round(($along * $micron - $origin) / double($pitch)) * $pitch) / double($micron)}]
      set across [expr {$edge eq "south" ? [$die yMin] / double($micron) + $length / 2 : [$die yMax] / double($micron) - $length / 2}]
      set location [list $along $across]
      set size [list $width $length]
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
      set along [expr {($origin + round(($along * $micron - $origin) / double($pitch)) * $pitch) / double($micron)}]
      set across [expr {$edge eq "west" ? [$die xMin] / double($micron) + $length / 2 : [$die xMax] / double($micron) - $length / 2}]
      set location [list $across $along]
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
