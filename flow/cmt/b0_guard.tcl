# B0 route guard: obstructions that keep the media nets in the corridor

# Boxes in DBU as {layer x1 y1 x2 y2}: M7 across the north row on both sides
# of the corridor, and M2 to M6 over every slice but the corridor's column.
# The slice's own obstructions stop 1.2 um short of its top edge. Without
# the second kind the router ran media nets along the die's north edge over
# the slice, and with it over the corridor too, the media nets could no
# longer drop to M6 under their pins and shorted to the slice in mid-row.
proc guard_boxes {west south east north} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes [list \
    [list M7 [$die xMin] $south $west $north] \
    [list M7 $east $south [$die xMax] $north]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    if {[$box xMin] < $east && [$box xMax] > $west && [$box yMax] > $south && [$box yMin] < $north} {
      set spans [list [list [$box xMin] $west] [list $east [$box xMax]]]
    }
    foreach span $spans {
      lassign $span x1 x2
      if {$x2 <= $x1} {
        continue
      }
      foreach layer {M2 M3 M4 M5 M6} {
        lappend boxes [list $layer $x1 [$box yMin] $x2 [$box yMax]]
      }
    }
  }
  return $boxes
}

proc place_guard {west south east north} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set boxes [guard_boxes $west $south $east $north]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return [llength $boxes]
}

# Removes exactly the obstructions that place_guard made.
proc remove_guard {west south east north} {
  set block [ord::get_db_block]
  set wanted {}
  foreach box [guard_boxes $west $south $east $north] {
    dict set wanted $box 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      dict unset wanted $key
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {[dict size $wanted]} {
    utl::error FLW 942 "[dict size $wanted] guard obstructions were not found: [dict keys $wanted]."
  }
  return $removed
}
