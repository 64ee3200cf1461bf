# B0 corridor: the floorplan's one M7 obstruction

# Removes the corridor and returns its box in DBU as {west south east north}.
proc open_corridor {} {
  set block [ord::get_db_block]
  set corridor {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $corridor] != 1} {
    utl::error FLW 932 "Expected one M7 obstruction for the corridor, found [llength $corridor]."
  }
  return [lindex $corridor 0]
}
