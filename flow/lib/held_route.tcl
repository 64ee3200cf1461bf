# Detailed route of the nets without wires around the wires of all others
#
# Every net that keeps its wires lends them to the route as fixed shapes of
# one special net, and only the nets without wires are routed. In its
# incremental mode the detailed router visits every tile of the die on each
# of its first passes and stopped with DRT-1231 on a pin of a net that the
# ECO had not touched. The held nets lose their guides and must not become
# special themselves, since writing the access points of their pins then
# crashed the router. The router's patches for minimum area (RECT) are
# missing from the path iterator, so they are read from the wire's own
# encoding, where each follows the first point of a path of its own.

proc hold_wires {block name} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set layers [$layer getId] $layer
  }
  set held_net [odb::dbNet_create $block $name]
  $held_net setSpecial
  set swire [odb::dbSWire_create $held_net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set held {}
  set boxes 0
  set patches 0
  set to_route 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} {
      continue
    }
    if {$wire eq "NULL"} {
      if {[llength [$net getGuides]]} {
        incr to_route
      }
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $piece]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
        }
        incr boxes
      }
    }
    # Opcodes: 0 a path, 4 and 5 the x and y of a point, 11 an operand,
    # 14 a patch with four operands
    set length [$wire length]
    set path_start 0
    for {set i 0} {$i < $length} {incr i} {
      switch [expr {[$wire getOpcode $i] & 31}] {
        0 {
          set layer [dict get $layers [$wire getData $i]]
          set path_start 1
        }
        4 {
          set x [$wire getData $i]
        }
        5 {
          set y [$wire getData $i]
        }
        11 {
        }
        14 {
          if {!$path_start} {
            error "held route: a patch of [$net getName] does not start a path"
          }
          set x1 [expr {$x + [$wire getData $i]}]
          set y1 [expr {$y + [$wire getData [incr i]]}]
          set x2 [expr {$x + [$wire getData [incr i]]}]
          set y2 [expr {$y + [$wire getData [incr i]]}]
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
          incr boxes
          incr patches
        }
        default {
          set path_start 0
        }
      }
    }
    $net clearGuides
    $wire detach
    dict set held $net [list $wire [$wire length]]
  }
  puts "held route: [dict size $held] nets held with $boxes shapes, $patches of them patches; $to_route nets to route"
  return [list $held_net $held]
}

proc release_wires {holding} {
  lassign $holding held_net held
  odb::dbNet_destroy $held_net
  dict for {net kept} $held {
    lassign $kept wire size
    if {[$net getWire] ne "NULL"} {
      error "held route: the route gave held net [$net getName] wires of its own"
    }
    $wire attach $net
    if {[$wire length] != $size} {
      error "held route: the wires of held net [$net getName] changed"
    }
  }
}

proc route_markers {report} {
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}
