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
  return [list $held_net $held $to_route]
}

proc release_wires {holding} {
  lassign $holding held_net held to_route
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

# Nets whose wires come within $bloat um of a marker of the last detailed
# route lose their wires, so that a second pass can route them afresh;
# returns their names. The held wires are one special net to the router,
# so a short between a routed net and a held wire names only the first:
# the held net is found by its shapes. In B0's run 35 one M2 short against
# a held wire stayed through all of the router's passes.
proc clear_marker_nets {block report bloat} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($bloat * $dbu)}]
  set boxes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
  }
  close $file
  if {[llength $boxes] == 0} {
    error "held route: no marker boxes could be read from $report"
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set cleared {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {[$shape xMin] < $bx2 && [$shape xMax] > $bx1 && [$shape yMin] < $by2 && [$shape yMax] > $by1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend cleared [$net getName]
    }
  }
  foreach name $cleared {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  return $cleared
}

# Detailed route around the held wires; returns the violations it left.
# With no net to route (an ECO round that changed no wire) the detailed
# router is not started, since it stops with DRT-0626 when no net has
# guides; every net keeps the wires of the last route, and the report
# names no violation.
proc held_detailed_route {block name report args} {
  set holding [hold_wires $block $name]
  if {[lindex $holding 2] == 0} {
    release_wires $holding
    set file [open $report w]
    puts $file "held route: no nets to route; every net keeps its wires"
    close $file
    puts "held route: no nets to route, so no detailed route; every net keeps its wires"
    return 0
  }
  detailed_route -output_drc $report {*}$args
  release_wires $holding
  return [route_markers $report]
}

# After a held route that left violations, the nets near them lose their
# wires, every net gets new guides (CUGR, as in the ECO sessions; their pins
# keep the access points that the ECO session found), and the
# database is written for another route session; a run of the route script
# with CMT_ROUTE_PASS set to 1 or 2 does this instead of stopping, and
# leaves $again for the Makefile, which runs the script again. The next
# pass needs a session of its own: the detailed router keeps its state
# within a session, and a second detailed_route in one session on B0's
# run 35 database started from 11,935 violations instead of one.
proc route_again {block report database again} {
  set cleared [clear_marker_nets $block $report 0.5]
  if {[llength $cleared] == 0} {
    error "held route: no signal net has wires within 0.5 um of the violations in $report, so none can be routed again"
  }
  puts "held route: [llength $cleared] nets near the violations lose their wires and are routed again in the next session: [lrange [lsort $cleared] 0 19]"
  file rename -force $report $report-pass$::env(CMT_ROUTE_PASS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FASTROUTE_TCL)
  global_route -use_cugr -allow_congestion -verbose
  write_db $database
  set file [open $again w]
  puts $file [llength $cleared]
  close $file
}

proc another_pass_allowed {} {
  return [expr {[info exists ::env(CMT_ROUTE_PASS)] && $::env(CMT_ROUTE_PASS) in {1 2}}]
}
