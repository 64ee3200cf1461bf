# Closing ECO on the finished top: port links, long wires, clock leaves and port hold, against sign-off's budgets
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/links.tcl
source [file dirname [info script]]/port_skew.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/clock_floor.tcl

read_db $::env(CMT_CLOSE_INPUT)
set block [ord::get_db_block]
set stem $::env(CMT_CLOSE_STEM)
set ::clock_tree_built 1

# The database comes from a DEF, which keeps the supply pins but not the
# rules that tie them, and the new cells need them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Port budgets as sign-off counts them
# Sign-off picks its reference register for the port budgets in a session
# of its own for each corner. In run 28 the flow's own pick, with both
# corners loaded, read the axi_awaddr outputs 56 ps better than sign-off
# did. The budgets are now timed from the registers that sign-off would
# pick on these parasitics (budgets.tcl), max delays from the slow pick and
# min delays from the fast one; runs 31 to 34 kept run 28's picks instead.
source $::env(PLATFORM_DIR)/setRC.tcl
read_signoff_budgets $::env(CMT_CLOSE_SDC) $::env(RESULTS_DIR)/${stem}_budgets.sdc $::env(CMT_CLOSE_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -violators

# Margins in ps
# A last round on an almost closed block takes smaller ones from the
# environment, so that it changes few enough nets for the held route
# (see the Makefile); the defaults serve the rounds that route every net.
proc margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set setup_margin [margin CMT_CLOSE_SETUP_MARGIN 10]
set port_hold_margin [margin CMT_CLOSE_PORT_HOLD_MARGIN 12]
set hold_margin [margin CMT_CLOSE_HOLD_MARGIN 10]
set slew_target [margin CMT_CLOSE_SLEW_TARGET 290.0]
set clock_slew_target [margin CMT_CLOSE_CLOCK_SLEW 90.0]
set link_spacing 70.0
puts "eco: margins setup $setup_margin, port hold $port_hold_margin, hold $hold_margin ps; slew $slew_target, clock slew $clock_slew_target ps"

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

proc worst_input_slew {net} {
  set worst 0.0
  foreach iterm [sinks_of $net] {
    set pin [sta_pin $iterm]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

remove_fillers
floorplan_lanes $block
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
set moved {}
set added 0

# Port skew
set clock_swaps [balance_port_registers $block]
set clock_moves [rehang_clock_buffers $block [margin CMT_CLOSE_PORT_LATE 40.0]]

# Clock floor
# Only a round given a floor and a ceiling (ps) moves the top's tree for
# flat skew (clock_floor.tcl).
set clock_floor [margin CMT_CLOSE_CLOCK_FLOOR ""]
if {$clock_floor ne ""} {
  lappend moved {*}[clock_floor $block $clock_floor [margin CMT_CLOSE_CLOCK_CEILING 1e9] $setup_margin]
  floor_hold_swaps $hold_margin $setup_margin
}

# Clock pins far from their leaf
# The finishing stage's clock buffer for the register block's slow pins
# took u_reg_block.reg_ack along, 140 um away beside its logic, which left
# that pin at 217 ps of slew. Run 31 moved such a register beside its leaf
# driver, which cured the clock slew but stretched all of reg_ack's data
# wires instead: 45 pins over the slew limit at sign-off, the worst at
# 518 ps. A register whose clock pin sees more than 90 ps and lies over
# 40 um from its leaf driver now keeps its place, and its clock wire gets
# a buffer every 50 um along the planned path from the leaf driver.
# The threshold is the slow corner's; sign-off judges 60 ps at the typical
# corner, where run 34's repack_give read 79.7 ps against 84.8 ps here.
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![is_register $inst]} {
    continue
  }
  set driver [driver_of [$iterm getNet]]
  set path [planned_path [centre $driver] [centre $inst]]
  set length [path_length $path]
  if {$length <= 40.0} {
    continue
  }
  set count [expr {max(1, int(ceil($length / 50.0)) - 1)}]
  set slew [get_property $pin slew_max]
  set load $pin
  for {set index $count} {$index >= 1} {incr index -1} {
    set name eco_clock_leaf_$clock_buffers
    # insert_buffer appends a number to the name, so the buffer is found
    # from what it returns.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load -location [point_along $path [expr {$length * $index / ($count + 1)}]] -buffer_name $name -net_name ${name}_net]]
    lappend moved $buffer
    set load [sta_pin [$buffer findITerm A]]
    incr clock_buffers
  }
  puts [format "eco: %d clock buffers over %.0f um from %s to %s, %.0f ps of clock slew before" $count $length [[$driver getInst] getName] [$inst getName] $slew]
}

# Port links
# A link whose port path misses the margin, or whose repeaters see more than
# the slew target, gets its repeaters spread evenly along the planned path,
# with repeaters added in front until none is more than 70 um from the
# next. In run 28 the axi_awaddr links ran down the channel west of the
# north-east slice's column and across the south-east slice at the edge,
# about 400 um with 139 ps in one wire, where the spine and the east strip
# give 262 um. The finish stage's detour estimate took that crossing for a
# way round by the spine and left those links alone.
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $point is_port]} {
      dict set failing [get_full_name $point] 1
    }
  }
}
puts "eco: [dict size $failing] ports on paths within $setup_margin ps"
set links 0
set moving_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [port_link $bterm] repeaters end
  if {$end eq "" || [llength $repeaters] == 0} {
    continue
  }
  set slew 0.0
  foreach inst $repeaters {
    set slew [expr {max($slew, [worst_input_slew [[input_of $inst] getNet]])}]
  }
  # An input link's last wire ends at its first real pin, often a slice's
  # pin: in run 31 the wire from scan_in[201]'s repeater round the
  # south-west corner of gen_slice[5] to its scan_in[1] ran 390 um on M2
  # and M3 and reached it at 790 ps of slew.
  if {[$bterm getIoType] eq "INPUT" && [sta_pin $end] ne ""} {
    set slew [expr {max($slew, [get_property [sta_pin $end] slew_max])}]
  }
  set port [centre [lindex [$bterm getBPins] 0]]
  set far [centre $end]
  # A wire between two lanes of one row of slices can only go round by the
  # spine, a detour that neither the repair that placed its repeaters nor
  # the slew estimate saw. Run 50's first round left 21 such wires across
  # the south-east slice, from the channel west of it to the east strip,
  # where the finish stage's route had taken them round; the round's global
  # route of every net then found no room for one of them (GRT-0116).
  set points {}
  foreach inst $repeaters {
    lappend points [centre $inst]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set points [list $port {*}$points $far]
  } else {
    set points [list $far {*}$points $port]
  }
  set detour 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set row [row_of [lindex $a 1]]
    if {$row >= 0 && $row == [row_of [lindex $b 1]] && [lane_of [lindex $a 0]] != [lane_of [lindex $b 0]]} {
      set detour 1
    }
  }
  if {!$detour && ![dict exists $failing [$bterm getName]] && $slew <= $slew_target} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set path [planned_path $port $far]
  } else {
    set path [planned_path $far $port]
  }
  set length [path_length $path]
  set needed [expr {int(ceil($length / $link_spacing)) - 1}]
  set count [llength $repeaters]
  set apart 0.0
  set index 1
  foreach inst $repeaters {
    lassign [point_along $path [expr {$length * $index / ($count + 1)}]] x y
    lassign [centre $inst] inst_x inst_y
    set apart [expr {max($apart, abs($x - $inst_x) + abs($y - $inst_y))}]
    incr index
  }
  if {$count >= $needed && $apart < 10.0} {
    continue
  }
  while {[llength $repeaters] < $needed} {
    set first [input_of [lindex $repeaters 0]]
    set name eco_link_$added
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [sta_pin $first] -location [centre [lindex $repeaters 0]] -buffer_name $name -net_name ${name}_net
    set repeaters [linsert $repeaters 0 [[driver_of [$first getNet]] getInst]]
    incr added
  }
  set count [llength $repeaters]
  set index 1
  foreach inst $repeaters {
    dict set moving_nets [[[input_of $inst] getNet] getName] 1
    dict set moving_nets [[[output_of $inst] getNet] getName] 1
    place_inst -name [$inst getName] -location [point_along $path [expr {$length * $index / ($count + 1)}]] -status PLACED
    lappend moved $inst
    incr index
  }
  incr links
  puts [format "eco: link %s, %d repeaters over %.0f um, slew %.0f ps" [$bterm getName] $count $length $slew]
}
puts "eco: $links port links spread, $added repeaters added"

# Long wires
# Any other net whose sinks see more than the slew target gets a buffer for
# its far sinks, halfway along the planned path from the driver to them.
# Run 28's worst was the scan_mode net (757 ps), whose seven loads lie 110
# to 155 um up the spine from its inverter. The slews are those read before
# this stage's changes, since new nets have no parasitics until routed.
set long_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $moving_nets [$net getName]]} {
    continue
  }
  set slew [worst_input_slew $net]
  if {$slew <= $slew_target} {
    continue
  }
  set source [centre $driver]
  set far {}
  set x 0.0
  set y 0.0
  foreach iterm [sinks_of $net] {
    set point [centre $iterm]
    if {abs([lindex $point 0] - [lindex $source 0]) + abs([lindex $point 1] - [lindex $source 1]) > 40.0} {
      lappend far [sta_pin $iterm]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
  }
  if {[llength $far] > 0} {
    set sinks [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    set path [planned_path $source $sinks]
    set location [point_along $path [expr {[path_length $path] / 2}]]
  } else {
    # A net of eight or more sinks, all near, whose slower half sees more
    # than the slew target: that half gets a buffer of its own at its
    # centre. In run 33, place15492 (BUFx12f) drove 107 sinks in a 12 um
    # square of the spine, which saw 76 to 355 ps.
    set sinks [sinks_of $net]
    if {[llength $sinks] < 8} {
      continue
    }
    set slews {}
    foreach iterm $sinks {
      if {[sta_pin $iterm] ne ""} {
        lappend slews [list $iterm [get_property [sta_pin $iterm] slew_max]]
      }
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    foreach item [lrange $slews 0 [expr {[llength $slews] / 2 - 1}]] {
      set point [centre [lindex $item 0]]
      lappend far [sta_pin [lindex $item 0]]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    if {[llength $far] == 0} {
      continue
    }
    set location [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
  }
  set name eco_wire_$long_wires
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $far -location $location -buffer_name $name -net_name ${name}_net
  lappend moved [[driver_of [[sta::sta_to_db_pin [lindex $far 0]] getNet]] getInst]
  incr long_wires
  puts [format "eco: %s for %d sinks of %s, %.0f ps" $name [llength $far] [$net getName] $slew]
}
puts "eco: $long_wires long wires buffered"

# Port hold
# With the same reference register, sign-off's own extraction read run 28's
# host_req_tag inputs 7 ps worse at the fast corner than this session does,
# so input paths keep 12 ps. One buffer at a time goes in front of each pin
# that misses.
set hold_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set inserted 0
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $port_hold_margin -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name eco_close_hold_$hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [centre $iterm] -buffer_name $name -net_name ${name}_net
    lappend moved [[driver_of [$iterm getNet]] getInst]
    incr hold_buffers
    incr inserted
    puts "eco: $name at [get_full_name $pin], [format %.2f [get_property $path slack]] ps"
  }
  if {$inserted == 0} {
    break
  }
}

# Hold elsewhere
# The faster clock cells above launch some registers earlier, so every
# other path keeps a margin too. Run 33's first round kept 5 ps before its
# route of every net, and read 12 endpoints under 0 ps after it (-7.2 ps at
# worst), 55 under 5 ps and 223 under 10 ps, so the margin is now 10 ps.
for {set pass 0} {$pass < 3} {incr pass} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 300 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name eco_close_hold_$hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [centre $iterm] -buffer_name $name -net_name ${name}_net
    lappend moved [[driver_of [$iterm getNet]] getInst]
    incr hold_buffers
    incr inserted
    puts "eco: $name at [get_full_name $pin], [format %.2f [get_property $path slack]] ps"
  }
  if {$inserted == 0} {
    break
  }
}
puts "eco: $hold_buffers hold buffers"
report_worst_slack -min -digits 4

# Cells of a new size or kind, Vt twins aside
set footprints {}
dict for {inst master} $masters {
  if {[regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] ne [regsub {_(R|L|SL)$} $master {}]} {
    dict set footprints $inst 1
  }
}
foreach inst $moved {
  if {$inst ne "NULL"} {
    dict set footprints $inst 1
  }
}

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
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $footprints $inst] && ![dict exists $moving $inst]} {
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
# pin layers, which the held wires would keep as shorts. Every net with a
# shape on M1 to M3, or a via below M4, over such a cell is routed again
# too. The cells are hashed on a 5 um grid.
set grid 5000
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
set wire_path [odb::dbWirePath]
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
  while {!$hit && [$itr getNextPath $wire_path]} {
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
puts "eco: [dict size $footprints] cells moved, new or resized; [llength $changed] nets changed and [llength $neighbours] more have wires over them"
foreach name [concat $changed $neighbours] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Global route
# The database was read from a DEF and has no guides, so every net is
# routed globally again as in B0's stage (CUGR, which uses M7 over the
# slices, with congestion allowed on its own grid); only the nets without
# wires are routed in detail.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
pin_access
global_route -use_cugr -allow_congestion -verbose

set unrouted {}
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco: [llength $unrouted] nets to route, among them [lrange [lsort $unrouted] 0 19]"
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets to route have no guides, among them [lrange [lsort $unguided] 0 19]"
}

# The route, fill and Vt follow in a session of their own.
write_db $::env(RESULTS_DIR)/${stem}_eco.odb
