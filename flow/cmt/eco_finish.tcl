# Last timing ECO on the filled top: port links, weak drivers, clock leaves and hold
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CMT_FINISH_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of a copy of the wires, as in the slice's last ECO: extraction
# reorders the wires it reads and drops the router's minimum-area patches.
define_process_corner -ext_model_index 0 X
set originals {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    set copy [odb::dbWire_create $net]
    $copy append $wire
    dict set originals $net $wire
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_2_finish_input.spef
dict for {net wire} $originals {
  $net destroyParasitics
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
}
unset originals
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_2_finish_input.spef
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Margins in ps. Sign-off takes the port delays from its own mean clock
# arrival, which at the fast corner lay 11.6 ps earlier than this session's
# in run 26, so paths from input ports keep a larger hold margin.
set setup_margin 4
set hold_margin 8
set port_hold_margin 20

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $footprint]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

remove_fillers
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
global_route -start_incremental

# Floorplan from the slices
# Columns and rows of slices leave vertical lanes (strips and channels) and
# the spine between the rows. A wire between two lanes of one row has no
# layer across the slices between them and goes round by the spine.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set columns [lsort -real -index 0 -unique $columns]
set rows [lsort -real -index 0 -unique $rows]
set lanes {}
set left 0.0
foreach column $columns {
  lappend lanes [list $left [lindex $column 0]]
  set left [lindex $column 1]
}
lappend lanes [list $left $die_width]
set spine [list [lindex $rows 0 1] [lindex $rows 1 0]]
puts "eco: lanes $lanes, spine $spine"

proc lane_of {x} {
  set index 0
  foreach lane $::lanes {
    if {$x >= [lindex $lane 0] - 1.0 && $x <= [lindex $lane 1] + 1.0} {
      return $index
    }
    incr index
  }
  return -1
}

proc row_of {y} {
  set index 0
  foreach row $::rows {
    if {$y >= [lindex $row 0] - 0.5 && $y <= [lindex $row 1] + 0.5} {
      return $index
    }
    incr index
  }
  return -1
}

# Length of a wire between two points, round by the spine where it must
proc wire_length {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  set row [row_of $y1]
  if {$row >= 0 && $row == [row_of $y2] && [lane_of $x1] != [lane_of $x2]} {
    set edge [expr {$row == 0 ? [lindex $::spine 0] : [lindex $::spine 1]}]
    return [expr {abs($edge - $y1) + abs($edge - $y2) + abs($x1 - $x2)}]
  }
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Where a point enters the spine: straight up or down its own lane
proc spine_entry {point} {
  lassign $point x y
  set row [row_of $y]
  if {$row < 0} {
    return $point
  }
  set lane [lane_of $x]
  if {$lane >= 0} {
    lassign [lindex $::lanes $lane] low high
    set x [expr {min(max($x, $low + 2.0), $high - 2.0)}]
  }
  set y [expr {$row == 0 ? [lindex $::spine 0] + 3.0 : [lindex $::spine 1] - 3.0}]
  return [list $x $y]
}

# Point at a distance along a polyline
proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length && $length > 0} {
      set fraction [expr {$distance / $length}]
      return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Port links
# Each port reaches its first real pin (a register or a slice pin) through
# a chain of repeaters. Run 26's repair placed some of them in a lane other
# than the port's, so the wire went round by the spine twice (scan links
# into slice 5: 630 um of wire where 260 um do). Every chain with more than
# 30 um of such detour on a link of at least 100 um gets its repeaters
# spread evenly along the short path: up or down the port's lane, along
# the spine, and to the far pin. Shorter links are hold buffers.
set chains 0
set moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port [centre [lindex [$bterm getBPins] 0]]
  set repeaters {}
  set end ""
  if {[$bterm getIoType] eq "INPUT"} {
    while {[llength [sinks_of $net]] == 1} {
      set sink [lindex [sinks_of $net] 0]
      set inst [$sink getInst]
      if {![is_repeater $inst]} {
        set end $sink
        break
      }
      lappend repeaters $inst
      set output [driver_of_inst $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
  } else {
    while {[set driver [driver_of $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {![is_repeater $inst] || [llength [sinks_of $net]] != 1} {
        set end $driver
        break
      }
      set repeaters [linsert $repeaters 0 $inst]
      set input [input_of_inst $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  if {$end eq ""} {
    continue
  }
  set far [centre $end]
  if {[llength $repeaters] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set points [list $port]
    set start $port
    set finish $far
  } else {
    set points [list $far]
    set start $far
    set finish $port
  }
  foreach inst $repeaters {
    lappend points [centre $inst]
  }
  lappend points $finish
  set routed 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set routed [expr {$routed + [wire_length $a $b]}]
  }
  set direct [wire_length $start $finish]
  if {$direct < 100.0 || $routed - $direct <= 30.0} {
    continue
  }
  set entry [spine_entry $start]
  set exit [spine_entry $finish]
  set path [list $start $entry [list [lindex $exit 0] [lindex $entry 1]] $exit $finish]
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [llength $repeaters]
  set index 1
  foreach inst $repeaters {
    lappend moved $inst
    set location [point_along $path [expr {$length * $index / ($count + 1)}]]
    place_inst -name [$inst getName] -location $location -status PLACED
    incr index
  }
  incr chains
  puts [format "eco: link %s, %d repeaters, %.0f um of wire for %.0f um" [$bterm getName] $count $routed $direct]
}
puts "eco: $chains port links spread"

# Weak drivers
# A repeater whose load sees more than 250 ps of slew at the slow corner, a
# moved repeater and any driver of a pin over the slew limit takes a larger
# size of its own kind. This covers run 26's ECO buffers (BUFx2 on 150 um
# wires, found unloaded because their new nets had no parasitics yet) and
# the INVx1 on scan_mode, which the flow's case analysis hides from repair.
proc larger {master} {
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return BUFx12f_ASAP7_75t_$vt
  }
  if {[regexp {^INVx[0-9]+_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return INVx8_ASAP7_75t_$vt
  }
  if {[regexp {^(.*x)([0-9]+)(f?_ASAP7_75t_(R|L|SL))$} $master -> base size tail]} {
    foreach step {2 3 4 6 8} {
      set candidate $base[expr {$size * $step}]$tail
      if {[get_lib_cells -quiet */$candidate] ne ""} {
        return $candidate
      }
    }
  }
  return ""
}

proc upsize {inst reason} {
  set master [[$inst getMaster] getName]
  set bigger [larger $master]
  if {$bigger eq "" || $bigger eq $master} {
    return 0
  }
  if {[regexp {x([0-9]+)} $master -> from] && [regexp {x([0-9]+)} $bigger -> to] && $to <= $from} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  puts "eco: [$inst getName] $master to $bigger ($reason)"
  return 1
}

report_worst_slack -max -digits 4
set sized 0
foreach inst $moved {
  incr sized [upsize $inst "moved repeater"]
}
foreach cell [get_cells *] {
  if {![regexp {^(BUF|INV)x} [get_property $cell ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst > 250.0} {
    incr sized [upsize [sta::sta_to_db_inst $cell] [format "%.0f ps" $worst]]
  }
}
sta::with_output_to_variable violators { report_check_types -max_slew -violators }
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    incr sized [upsize [sta::sta_to_db_inst [get_cells -of_objects $driver]] "slew over the limit at $name"]
  }
}
puts "eco: $sized drivers sized up"
report_worst_slack -max -digits 4

# Clock leaves
# Registers that see more than 70 ps of clock slew at the slow corner (about
# 55 ps typical, against 60 ps) get a buffer of their own next to them. Run
# 26 had 49 such pins on the clk_cfg leaves of the register block.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 70.0} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend slow_sinks [[$iterm getNet] getName] $pin
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [sta::sta_to_db_pin $pin]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  # The resizer's insert_buffer leaves clock nets alone, so the buffer is
  # put in by hand.
  set name eco_clock_$clock_buffers
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  place_inst -name $name -location $location -status PLACED
  lappend moved $buffer
  incr clock_buffers
  puts "eco: $name at $location for [llength $pins] pins of $net_name"
}

# Early registers
# A few top registers take their clock far ahead of the rest: the core
# reset synchronizer's first stage (195 ps at the slow corner in run 26)
# and four AXI write-address registers (351 ps), against a median of about
# 480 ps, which the port skew and the flat skew both count. The clk_core
# registers more than 70 ps ahead of their median get a chain of small buffers in front of
# their clock pins, one stage at a time, until they are within 30 ps.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
set arrivals [lsort -real -index 0 $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
set early {}
foreach entry $arrivals {
  lassign $entry arrival pin
  if {$arrival >= $median - 70.0} {
    break
  }
  dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
puts [format "eco: median clock arrival %.1f ps, %d leaf nets with early registers" $median [dict size $early]]
set delay_buffers 0
dict for {net_name pins} $early {
  set source [$block findNet $net_name]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [sta::sta_to_db_pin $pin]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  for {set stage 0} {$stage < 16} {incr stage} {
    set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$worst >= $median - 30.0} {
      break
    }
    set name eco_clock_delay_$delay_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set feed [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    place_inst -name $name -location $location -status PLACED
    lappend moved $buffer
    incr delay_buffers
  }
  puts [format "eco: %d pins of %s delayed by %d stages to %.1f ps" [llength $pins] $net_name $stage [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]]
}

# Setup by size
# Whatever still misses may change size or Vt, never gain a buffer.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
report_worst_slack -max -digits 4

# Hold by delay buffers
# One buffer at a time in front of each pin that misses, placed at the pin.
set buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -slack_max $port_hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set margin $hold_margin
    if {[get_property [get_property $path startpoint] direction] eq "input"} {
      set margin $port_hold_margin
    }
    if {[get_property $path slack] >= $margin} {
      continue
    }
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name eco_hold_$buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [centre $iterm] -buffer_name $name -net_name ${name}_net
    lappend moved [[driver_of [$iterm getNet]] getInst]
    incr buffers
    incr inserted
    puts "eco: $name at [get_full_name $pin], [format %.2f [get_property $path slack]] ps"
  }
  if {$inserted == 0} {
    break
  }
}
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4

# Legalization
# Every cell that kept its place and size is locked, so that only moved,
# new and resized cells move and the wires of the others still meet their
# pins.
set locked {}
set moving [dict create]
foreach inst $moved {
  dict set moving $inst 1
}
dict for {inst master} $masters {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master && ![dict exists $moving $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
    lappend changed $name
  }
}

# Wires over moved cells
# A moved, new or larger cell may now sit under another net's wires on the
# pin layers, which the route of the changed nets alone would leave as
# shorts (the first try, with 1,409 nets, stood at 2,764 markers half way
# through its first pass and was stopped). Every net with a shape on M1 to
# M3, or a via below M4, over such a cell is routed again too. The cells
# are hashed on a 5 um grid.
set grid 5000
set footprints {}
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} {
    dict set footprints $inst 1
  }
}
foreach inst $moved {
  if {$inst ne "NULL"} {
    dict set footprints $inst 1
  }
}
set cells {}
foreach inst [dict keys $footprints] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - 100}]
  set y1 [expr {[$box yMin] - 100}]
  set x2 [expr {[$box xMax] + 100}]
  set y2 [expr {[$box yMax] + 100}]
  for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
    for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
      dict lappend cells "$i,$j" [list $x1 $y1 $x2 $y2]
    }
  }
}
set pin_layers {}
foreach name {M1 M2 M3} {
  dict set pin_layers [[ord::get_db_tech] findLayer $name] 1
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set neighbours {}
set changed_names [dict create]
foreach name $changed {
  dict set changed_names $name 1
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed_names [$net getName]]} {
    continue
  }
  set hit 0
  $itr begin $wire
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ![dict exists $pin_layers [$via getBottomLayer]]} {
          continue
        }
      } elseif {![dict exists $pin_layers [$shape getTechLayer]]} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set i [expr {$x1 / $grid}]} {!$hit && $i <= $x2 / $grid} {incr i} {
        for {set j [expr {$y1 / $grid}]} {!$hit && $j <= $y2 / $grid} {incr j} {
          if {![dict exists $cells "$i,$j"]} {
            continue
          }
          foreach cell [dict get $cells "$i,$j"] {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    lappend neighbours [$net getName]
  }
}
puts "eco: [dict size $footprints] cells moved, new or resized; [llength $neighbours] more nets have wires over them"
set changed [concat $changed $neighbours]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets changed"

global_route -end_incremental

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco: [llength $unrouted] nets to route, among them [lrange [lsort $unrouted] 0 19]"

# The route and fill follow in a session of their own, as on the slice.
write_db $::env(RESULTS_DIR)/6_2_finish_eco.odb
write_sdc $::env(RESULTS_DIR)/6_2_finish.sdc
