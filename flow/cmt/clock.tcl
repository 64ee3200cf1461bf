# cmt clock: trunk and H-tree for clk_core, tree builder below the taps

source $::env(FLOW_LIB)/cts_pre.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Slice clock pins by column
# A column's two slices face the spine with their clock pins at the same x,
# so the column's tap sits on the spine centre line between them.
set columns {}
set spine_low 1e9
set spine_high -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmt_slice"} {
    continue
  }
  regexp {gen_slice\\?\[(\d+)} [$inst getName] -> index
  set pin [$inst findITerm clk_core]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend columns [expr {$index / 2}] [list $pin $x $y]
  set spine_low [expr {min($spine_low, $y)}]
  set spine_high [expr {max($spine_high, $y)}]
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set tap_x {}
foreach column [lsort -integer [dict keys $columns]] {
  lappend tap_x [lindex [dict get $columns $column] 0 1]
}
if {[llength $tap_x] != 4} {
  utl::error FLW 931 "Expected four slice columns, found [llength $tap_x]."
}

# Places a clock buffer at x, y (in DBU) that drives a new net
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk
# From the pin at the south edge, up the centre channel to the spine centre,
# with a buffer halfway and one at the centre. The port's own driver takes
# the first half, since a buffer at the pin cost 50 ps of insertion, which
# the 595 ps budget does not leave.
set root [$block findNet clk_core]
set root_term [$block findBTerm clk_core]
set root_box [[lindex [$root_term getBPins] 0] getBBox]
set centre_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set pin_y [expr {[$root_box yMax] + 3 * $micron}]

set sinks {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "cmt_slice"} {
    lappend sinks $iterm
  }
}
foreach iterm [$root getITerms] {
  $iterm disconnect
}
set net [clock_buffer clk_trunk_1 $centre_x [expr {($pin_y + $spine_y) / 2}] $root]
set centre [clock_buffer clk_trunk_2 $centre_x $spine_y $net]

# H-tree
# Each arm has a buffer halfway out and one at its end, halfway between the
# two columns that it feeds. The arms are equal, because the slice array is
# centred on the channel that carries the trunk.
set west_end [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_end [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set west_half [clock_buffer clk_htree_w0 [expr {($centre_x + $west_end) / 2}] $spine_y $centre]
set west [clock_buffer clk_htree_w1 $west_end $spine_y $west_half]
set east_half [clock_buffer clk_htree_e0 [expr {($centre_x + $east_end) / 2}] $spine_y $centre]
set east [clock_buffer clk_htree_e1 $east_end $spine_y $east_half]

# Taps
# Each tap drives its column's two slice clock pins directly. The top's
# registers of a column hang on a root of their own, fed from the arm's
# halfway buffer, two stages ahead of the tap: the tree that the tree
# builder makes below it is deeper than the slices' own, and the hook after
# it adds delay buffers ahead of the root to balance it to the slices.
set tap_nets {}
set register_roots {}
foreach column {0 1 2 3} {
  set arm [expr {$column < 2 ? $west : $east}]
  set half [expr {$column < 2 ? $west_half : $east_half}]
  set x [lindex $tap_x $column]
  set tap [clock_buffer clk_tap_$column $x $spine_y $arm]
  foreach entry [dict get $columns $column] {
    [lindex $entry 0] connect $tap
  }
  lappend tap_nets $tap
  # The east strip's registers (AXI port, command merge and allocator) are
  # two thirds of the top's, and their tree is a stage deeper still, so
  # column 3's root takes the clock at the spine centre.
  if {$column == 3} {
    set half $centre
  }
  lappend register_roots [clock_buffer clk_regs_$column $x [expr {$spine_y + 2 * $micron}] $half]
}

# Top registers to the tap of their column
# The column limits lie halfway between the taps, so the ingress joins
# column 0 and the east strip column 3.
set limits [list $west_end $centre_x $east_end]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set column 0
  foreach limit $limits {
    if {$x >= $limit} {
      incr column
    }
  }
  $iterm connect [lindex $register_roots $column]
}
puts "clock: [llength $sinks] clk_core sinks on four column trees"

# The tree builder works only below the column roots and on clk_cfg.
set cts_nets {}
foreach net $register_roots {
  lappend cts_nets [$net getName]
}
lappend cts_nets clk_cfg

# A gated net gets a tree only if it is listed, so every clock gate's output
# joins the list.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend cts_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $cts_nets " "]]

detailed_placement
