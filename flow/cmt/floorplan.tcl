# cmt floorplan: slices, pins and the B0 corridor
source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]

# Slices
# Two rows of four along the spine. Slice 2c sits in the north row of
# column c, placed R0 and flush with the north edge, and slice 2c + 1 in the
# south row, mirrored (MX) and flush with the south edge, so that both rows
# face the spine with their pin edges. The west strip and the column pitch
# are whole multiples of 0.432 um, which is both 8 sites (0.054 um) and 9
# tracks of M4 and M5 (0.048 um), and the north row's height is 4,113
# tracks of 0.048 um. The slices are placed through the database, since
# the macro placer snaps a location to its own grid, and the script fails
# if any corner is off the grid or any channel is wider than 12 um.
set slice_size 146.016
set west_strip 19.872
set column_pitch 157.68
set channel [expr {$column_pitch - $slice_size}]
set micron [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($micron)}]
set north_row [expr {$core_top - $slice_size}]
if {$channel > 12.0} {
  utl::error FLW 923 "Channel of [format %.3f $channel] um is wider than 12 um."
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmt_slice"} {
    continue
  }
  if {![regexp {gen_slice\\?\[(\d+)} [$inst getName] -> index]} {
    utl::error FLW 921 "Cannot tell the slot of [$inst getName]."
  }
  set x [expr {$west_strip + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    set y $north_row
    set orient R0
  } else {
    set y 0.0
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    utl::error FLW 924 "[$inst getName] landed at [$box xMin] [$box yMin], not at [dbu $x] [dbu $y]."
  }
  if {[$box xMin] % [dbu 0.432] != 0 || [$box yMin] % [dbu 0.048] != 0} {
    utl::error FLW 925 "[$inst getName] is off the 0.432 by 0.048 um grid."
  }
  incr slices
}
if {$slices != 8} {
  utl::error FLW 922 "Expected 8 cmt_slice, found $slices."
}

# Rows at the south edge
# The power grid drops no via stack onto the two rails nearest the die's
# south edge (y = 0 and 0.27 um), so cells in the two lowest rows of the
# channels and strips would float. Those rows are removed, so the channels
# and strips start 0.54 um up while the slices stay flush with the edge.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [dbu 0.54]} {
    odb::dbRow_destroy $row
  }
}

# Pins
# Host requests enter on the west edge at spine height, and media commands
# leave on the east edge at spine height. AXI write and repack pins spread
# along the east edge below the spine, AXI read pins above it.
set spine_bottom [expr {$slice_size + 1.0}]
set spine_top [expr {$north_row - 1.0}]
place_edge_pins [ports_matching host_*] west {M4 M6} $spine_bottom $spine_top
place_edge_pins [ports_matching media_*] east {M4 M6} $spine_bottom $spine_top

set south_east {}
foreach pattern {axi_aw* axi_w* axi_b* repack_*} {
  lappend south_east {*}[ports_matching $pattern]
}
set north_east {}
foreach pattern {axi_ar* axi_r*} {
  lappend north_east {*}[ports_matching $pattern]
}
place_edge_pins $south_east east {M4 M6} 2.0 [expr {$slice_size - 1.0}]
place_edge_pins $north_east east {M4 M6} [expr {$north_row + 1.0}] [expr {$core_top - 2.5}]

# Clocks, resets and the register port come up through the centre channel
# to the register block at the spine centre.
set centre [expr {$west_strip + 2 * $column_pitch - $channel / 2}]
set reg_in {}
set reg_out {}
foreach name [ports_matching reg_*] {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    lappend reg_in $name
  } else {
    lappend reg_out $name
  }
}
place_edge_pins $reg_in south {M3 M5} [expr {$centre - 5.6}] [expr {$centre - 1.2}]
place_edge_pins {clk_core rst_core_n clk_cfg rst_cfg_n} south {M5} [expr {$centre - 1.2}] [expr {$centre + 1.2}]
place_edge_pins $reg_out south {M3 M5} [expr {$centre + 1.2}] [expr {$centre + 5.6}]

# Scan pins
# In the free spans of the south edge, on M3, M5 and M7 in turn, one span
# for each column: the west strip, the channels on either side of the
# centre channel (which holds the register port, clocks and resets) and the
# east strip. The global router found no way up over the south row of
# slices from pins under them, so every scan net climbs a channel or strip
# to the spine instead.
proc chain_pins {indexes} {
  set names {}
  foreach index $indexes {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  return $names
}
set die_east [expr {[[$block getDieArea] xMax] / double($micron)}]
set spans [list \
  [list 0.5 [expr {$west_strip - 0.5}]] \
  [list [expr {$west_strip + $slice_size + 0.5}] [expr {$west_strip + $column_pitch - 0.5}]] \
  [list [expr {$west_strip + 2 * $column_pitch + $slice_size + 0.5}] [expr {$west_strip + 3 * $column_pitch - 0.5}]] \
  [list [expr {$west_strip + 3 * $column_pitch + $slice_size + 0.5}] [expr {$die_east - 0.5}]]]
for {set column 0} {$column < 4} {incr column} {
  set chains {}
  for {set chain 0} {$chain < 38} {incr chain} {
    if {$chain * 4 / 38 == $column} {
      lappend chains $chain
    }
  }
  for {set chain [expr {40 + 64 * $column}]} {$chain < 104 + 64 * $column} {incr chain} {
    lappend chains $chain
  }
  set names [chain_pins $chains]
  if {$column == 1} {
    lappend names {*}[chain_pins 38] scan_en
  } elseif {$column == 2} {
    set names [concat scan_mode [chain_pins 39] $names]
  }
  place_edge_pins $names south {M3 M5 M7} {*}[lindex $spans $column]
}

# B0 corridor
# The B0 command bus will leave the spine north over the north-east slice on
# M7. Its tracks stay free in A0: 16 um of M7 over the middle of that slice,
# about twice what the bus's 102 wires take. The power grid's M7 straps keep
# out of it too, and the M8 and M9 mesh above carries the supply across.
set tech [[ord::get_db] getTech]
set corridor_x [expr {$west_strip + 3 * $column_pitch + $slice_size / 2 - 8.0}]
odb::dbObstruction_create $block [$tech findLayer M7] \
  [expr {round($corridor_x * $micron)}] [expr {round($north_row * $micron)}] \
  [expr {round(($corridor_x + 16.0) * $micron)}] [expr {round($core_top * $micron)}]
