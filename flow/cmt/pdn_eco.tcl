# cmt power grid ECO: M8 and M9 straps added on the routed top

# Sourced with the routed top loaded. M8 and M9 carry no signal wires, so
# the added straps and their V7 and V8 vias touch nothing but the grid. The
# M7 corridor straps lie under the corridor's obstruction, which has kept
# the top's signal wires out.
set block [ord::get_db_block]

proc grid_shapes {block} {
  set shapes [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layer [[[[$box getBlockVia] getBottomLayer] getUpperLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict set shapes [list $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  return $shapes
}

set before [grid_shapes $block]

# M8 straps
# The VSS bumps sit on the VDD M8 strap of their row (y = 15 + 50j), so
# their feed points were 19 to 25 um of M9 away from the nearest VSS M8
# strap. Two VSS straps now run under their lower and upper feed points
# (y = 9 and 21 + 50j), and eight more fill each 50 um band, so that an M7
# strap meets an M8 strap of its rail at least every 13.3 um, not every
# 50 um. The deck allows M8 up to 2.0 um wide, at 1.0 um beside wide metal.
# pdngen keeps 1.1 um within a stripe set, but drops a strap that comes
# within 2.0 um of another set or of an existing strap, so those gaps are
# 2.1 um and up.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name eco -voltage_domains CORE

set m8_pairs {
  POWER  5.9  1.1
  GROUND 21.0 1.1
  GROUND 28.2 1.1
  GROUND 35.4 7.2
  GROUND 48.7 1.1
}
foreach {first offset spacing} $m8_pairs {
  add_pdn_stripe -grid eco -layer M8 -width 2.0 -spacing $spacing -pitch 50.0 -offset $offset \
    -starts_with $first -extend_to_boundary
}

# M9 straps
# Each bump column had a single 1.6 um M9 strap to carry its share up and
# down to the feed points. Four more straps of the same rail, two on either
# side under the 16 um bump, share that current. VDD columns are at
# x = 17.5 + 50i and VSS columns 25 um east, as in the original grid.
foreach offset {9.5 13.6 21.4 25.5} {
  add_pdn_stripe -grid eco -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset \
    -starts_with POWER -extend_to_boundary
}

# Vias
# The cut pitches are those of the original grid, to keep V8 spacing.
add_pdn_connect -grid eco -layers {M7 M8}
add_pdn_connect -grid eco -layers {M8 M9} -cut_pitch {0.114 0.114}

# The original grid is not defined in this session, so pdngen builds only
# the new one and joins it to the straps that are already there. The top's
# supply pins stay as they are.
pdngen -dont_add_pins

# Corridor straps over slice 6
# pdngen cut the M7 straps that fall in the B0 corridor at its south edge,
# so slice 6's M6 pins carried its current 8 to 19 um sideways to the
# nearest M7 strap. For each rail, the cut strap nearest the corridor's
# centre line is carried on to the north end of the rail's nearest full
# strap, with V6 onto every M6 pin of that rail in the slice and V7 onto
# every M8 strap of that rail. One strap per rail, 0.544 um wide, leaves
# most of the corridor's tracks to the B0 bus.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

set corridor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $corridor] != 1} {
  error "pdn_eco: expected one M7 obstruction for the corridor, found [llength $corridor]"
}
lassign [lindex $corridor 0] corridor_west corridor_south corridor_east corridor_north
set corridor_centre [expr {($corridor_west + $corridor_east) / 2}]

set slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmt_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $corridor_centre && [$box xMax] > $corridor_centre && [$box yMax] >= $corridor_north} {
    set slice $inst
  }
}
if {$slice eq ""} {
  error "pdn_eco: no slice under the corridor"
}

if {[$slice getOrient] ne "R0"} {
  error "pdn_eco: [$slice getName] is placed [$slice getOrient], not R0"
}
set dbu [$block getDefUnits]

# Vias of the original grid are reused, so the cut pitches stay as built.
proc grid_via {block bottom width height} {
  foreach via [$block getVias] {
    if {[$via getBottomLayer] ne $bottom} {
      continue
    }
    set x0 {}
    set y0 {}
    set x1 {}
    set y1 {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne [$bottom getUpperLayer]} {
        lappend x0 [$box xMin]
        lappend y0 [$box yMin]
        lappend x1 [$box xMax]
        lappend y1 [$box yMax]
      }
    }
    set via_width [expr {[tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0]}]
    set via_height [expr {[tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0]}]
    if {$via_width == $width && $via_height == $height} {
      return $via
    }
  }
  error "pdn_eco: no [$bottom getName] via of $width by $height in the grid"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Cut strap and north end
  set strap ""
  set neighbour ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set distance [expr {abs($centre - $corridor_centre)}]
      if {[$box yMin] < $corridor_south && [$box yMax] > $corridor_south} {
        if {$neighbour eq "" || $distance < $neighbour_distance} {
          set neighbour $box
          set neighbour_distance $distance
        }
      } elseif {$centre > $corridor_west && $centre < $corridor_east && [$box yMax] < $corridor_south} {
        if {$strap eq "" || $distance < $strap_distance} {
          set strap $box
          set strap_distance $distance
        }
      }
    }
  }
  if {$strap eq "" || $neighbour eq ""} {
    error "pdn_eco: no $net_name M7 strap cut at the corridor, or none beside it"
  }
  set west [$strap xMin]
  set east [$strap xMax]
  set south [$strap yMax]
  set north [$neighbour yMax]
  set centre [expr {($west + $east) / 2}]

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m7 $west $south $east $north STRIPE

  # V6 onto the slice pins
  lassign [$slice getLocation] slice_x slice_y
  set cuts6 0
  foreach mterm [[$slice getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin getTechLayer] ne $m6} {
          continue
        }
        if {$slice_x + [$pin xMin] > $west || $slice_x + [$pin xMax] < $east} {
          continue
        }
        set via [grid_via $block $m6 [expr {$east - $west}] [expr {[$pin yMax] - [$pin yMin]}]]
        odb::dbSBox_create $wire $via $centre [expr {$slice_y + ([$pin yMin] + [$pin yMax]) / 2}] STRIPE
        incr cuts6
      }
    }
  }

  # V7 onto the M8 straps
  set cuts7 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} {
        continue
      }
      if {[$box xMin] > $west || [$box xMax] < $east || [$box yMin] < $south || [$box yMax] > $north} {
        continue
      }
      set via [grid_via $block $m7 [expr {$east - $west}] [expr {[$box yMax] - [$box yMin]}]]
      odb::dbSBox_create $wire $via $centre [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr cuts7
    }
  }

  if {$cuts6 == 0 || $cuts7 == 0} {
    error "pdn_eco: $net_name corridor strap has $cuts6 V6 and $cuts7 V7 vias"
  }
  puts [format "pdn_eco: %s M7 corridor strap at x = %.3f um, y = %.3f to %.3f um, %d V6 and %d V7 vias" \
    $net_name [expr {double($centre) / $dbu}] [expr {double($south) / $dbu}] [expr {double($north) / $dbu}] \
    $cuts6 $cuts7]
}

# Report
set after [grid_shapes $block]
set lost 0
foreach key [dict keys $before] {
  if {![dict exists $after $key]} {
    incr lost
  }
}
if {$lost > 0} {
  error "pdn_eco: the original grid lost $lost shapes"
}

set added [dict create]
foreach key [dict keys $after] {
  if {[dict exists $before $key]} {
    continue
  }
  lassign $key net_name layer x0 y0 x1 y1
  dict incr added "$net_name $layer"
  if {[string match M* $layer]} {
    dict incr added "$net_name $layer um2" [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
}
foreach key [lsort [dict keys $added]] {
  set value [dict get $added $key]
  if {[string match {* um2} $key]} {
    set value [format %.0f [expr {double($value) / $dbu / $dbu}]]
  }
  puts [format "pdn_eco: %-12s %8s added" $key $value]
}
