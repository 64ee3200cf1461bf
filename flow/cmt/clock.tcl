# cmt clock: trunk and H-tree for clk_core, tree builder below the taps

source $::env(FLOW_LIB)/cts_pre.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# The trunk, H-tree, taps, feeds and group roots are SLVT. On run 54's
# placed top they brought the slices' registers from 552.8 ps (the same
# tree in LVT) to 513.2 ps at the slow corner, with placement parasitics,
# which the 595 ps flat insertion limit needs; they are about 30 cells.
set ::buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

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
# with a buffer at the pin, one halfway and one at the centre.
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
set net [clock_buffer clk_trunk_0 $centre_x $pin_y $root]
set net [clock_buffer clk_trunk_1 $centre_x [expr {($pin_y + $spine_y) / 2}] $net]
set centre [clock_buffer clk_trunk_2 $centre_x $spine_y $net]

# H-tree
# One buffer at the end of each arm, halfway between the two columns that
# it feeds, and one halfway out on each arm. The arms are equal, because the
# slice array is centred on the channel that carries the trunk. The long
# wire repair after the tree buffers any wire over 100 um, clock nets too:
# with the arms' 157 um unbuffered, it put one repeater on the east arm and
# two on the west (one of them shared with the register feed), so columns 0
# and 1 saw the clock about 11 ps later than columns 2 and 3 at placement,
# and every register group, balanced to the latest column, came as late.
# The buffers placed here keep every arm wire under 100 um and the two arms
# alike.
set west_end [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_end [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set west_arm [clock_buffer clk_arm_w [expr {($centre_x + $west_end) / 2}] $spine_y $centre]
set east_arm [clock_buffer clk_arm_e [expr {($centre_x + $east_end) / 2}] $spine_y $centre]
set west [clock_buffer clk_htree_w $west_end $spine_y $west_arm]
set east [clock_buffer clk_htree_e $east_end $spine_y $east_arm]

# Taps
# Each tap drives its column's two slice clock pins directly.
set tap_nets {}
foreach column {0 1 2 3} {
  set arm [expr {$column < 2 ? $west : $east}]
  set tap [clock_buffer clk_tap_$column [lindex $tap_x $column] $spine_y $arm]
  foreach entry [dict get $columns $column] {
    [lindex $entry 0] connect $tap
  }
  lappend tap_nets $tap
}

# Register groups
# The top's registers hang on roots of their own, fed one or two stages
# ahead of the taps, because the trees that the tree builder makes below
# them are deeper than the slices' own. The hook after it adds delay
# buffers ahead of each root to balance it to its column's slices. Spine
# registers go to the column whose tap is nearest (limits halfway between
# taps, so the ingress joins column 0). The east strip holds about two
# thirds of the top's registers (AXI port, command merge, allocator), and
# as one group its tree was three stages deeper than a column's, so it is
# split at the spine's centre line into groups 4 (north) and 5 (south),
# balanced to column 3.
set limits [list $west_end $centre_x $east_end]
set east_edge 0
foreach column [dict keys $columns] {
  foreach entry [dict get $columns $column] {
    set box [[[lindex $entry 0] getInst] getBBox]
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
}
set groups {}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {$x >= $east_edge} {
    set group [expr {$y >= $spine_y ? 4 : 5}]
  } else {
    set group 0
    foreach limit $limits {
      if {$x >= $limit} {
        incr group
      }
    }
  }
  dict lappend groups $group $iterm
}

# Each root sits at the middle of its group. Buffers of their own feed them,
# so that their long wires do not load the H-tree: one at each arm's end,
# beside the arm's end buffer, and one at the spine centre. The west feed
# takes group 0, the centre feed groups 1 and 2, and the east feed group 3
# and the east strip, whose roots are 300 um and more from the centre. Each
# arm's halfway buffer so drives the same two loads on either side, and no
# wire from the centre is over 100 um.
set feed [clock_buffer clk_regs_feed $centre_x [expr {$spine_y - 2 * $micron}] $centre]
set west_feed [clock_buffer clk_regs_west $west_end [expr {$spine_y - 2 * $micron}] $west_arm]
set east_feed [clock_buffer clk_regs_east $east_end [expr {$spine_y - 2 * $micron}] $east_arm]
set register_roots {}
foreach group [lsort -integer [dict keys $groups]] {
  # Clock gates hang on a root of their own beside the group's free
  # registers, so that the hook after the tree can balance the registers
  # behind the gates and the free ones apart: on one root the gated
  # registers came a gate and a subtree later than their free neighbours.
  set kinds {}
  foreach iterm [dict get $groups $group] {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "regs"}]
    dict lappend kinds $kind $iterm
  }
  dict for {kind members} $kinds {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set source [expr {$group == 0 ? $west_feed : ($group >= 3 ? $east_feed : $feed)}]
    set root [clock_buffer clk_${kind}_$group [expr {$sum_x / $count}] [expr {$sum_y / $count}] $source]
    foreach iterm $members {
      $iterm connect $root
    }
    lappend register_roots $root
    puts "clock: register group $group, $count sinks on clk_${kind}_$group"
  }
}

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
