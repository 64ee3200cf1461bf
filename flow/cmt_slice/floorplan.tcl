# cmt_slice floorplan: SRAMs and pins
source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set site 0.054
set row 0.27

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_grid {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch) * $pitch}]
}

# Entry SRAMs
# Two facing pairs along the north edge, words 0 and 1 (pointers) west and
# words 2 and 3 (size classes) east. In each pair the west SRAM is mirrored,
# so both pin edges face the pair's logic channel. The outer SRAMs stand
# against the core's west and east edges: behind them the first routed
# slice (run 21) placed nothing, and that area now widens the two logic
# channels. The backs of the inner SRAMs meet in the middle with room for
# the rows' halo.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set core_right [expr {[$core xMax] / double($micron)}]
set entry_width 16.72
set entry_height 84.0
set back_gap 4.0
set entry_bottom [on_grid [expr {$core_top - $entry_height}] $core_bottom $row]
set entry_x [list \
  $core_left \
  [expr {$middle - $back_gap / 2 - $entry_width}] \
  [expr {$middle + $back_gap / 2}] \
  [expr {$core_right - $entry_width}]]
set entry_orient {MY R0 MY R0}

set entries [macros_of fakeram_256x128]
if {[llength $entries] != 4} {
  utl::error FLW 911 "Expected 4 fakeram_256x128, found [llength $entries]."
}
foreach name $entries x $entry_x orient $entry_orient {
  place_macro -macro_name $name -location [list [on_grid $x $core_left $site] $entry_bottom] -orientation $orient
}

# Tag SRAMs
# A facing pair of columns under the middle of the entry SRAMs, with the
# tag compare between them. Ways 0 and 1 stand in the west column.
set tag_width 14.63
set tag_height 6.0
set tag_channel 12.0
set tag_top [expr {$entry_bottom - 4.0}]
set tag_x [list \
  [expr {$middle - $tag_channel / 2 - $tag_width}] \
  [expr {$middle - $tag_channel / 2 - $tag_width}] \
  [expr {$middle + $tag_channel / 2}] \
  [expr {$middle + $tag_channel / 2}]]
set tag_y [list \
  [expr {$tag_top - $tag_height}] \
  [expr {$tag_top - 2 * $tag_height - 3.0}] \
  [expr {$tag_top - $tag_height}] \
  [expr {$tag_top - 2 * $tag_height - 3.0}]]
set tag_orient {MY MY R0 R0}

set tags [macros_of fakeram7_64x28]
if {[llength $tags] != 4} {
  utl::error FLW 912 "Expected 4 fakeram7_64x28, found [llength $tags]."
}
foreach name $tags x $tag_x y $tag_y orient $tag_orient {
  place_macro -macro_name $name \
    -location [list [on_grid $x $core_left $site] [on_grid $y $core_bottom $row]] \
    -orientation $orient
}

# Pins
# Every pin sits on the south edge, which faces the spine, on M3 and M5.
# The west half carries commands, allocator, status, scan and requests, the
# east half the metadata ports, and clock, reset and wake sit in the middle,
# next to the entry clock gate.
set west {}
foreach pattern {cmd_* alloc_* cfg_* stat_* scan_* req_*} {
  lappend west {*}[ports_matching $pattern]
}
set east [ports_matching meta_*]
set die_right [expr {[$die xMax] / double($micron)}]
place_edge_pins $west south {M3 M5} 2.0 [expr {$middle - 2.0}]
place_edge_pins {wake clk_core rst_core_n} south {M5} [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_edge_pins $east south {M3 M5} [expr {$middle + 2.0}] [expr {$die_right - 2.0}]
