# Last timing ECO on the filled slice: Vt swaps and delay buffers
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(RESULTS_DIR)/6_1_fill.odb
if {[env_var_exists_and_non_empty CMT_FINISH_INPUT]} {
  set input $::env(CMT_FINISH_INPUT)
}
read_db $input
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# Extraction reorders every wire of the block and drops the patches (RECT)
# that the detailed router added for minimum area (58,483 on this slice).
# So the wires are detached while copies of them are extracted, and come
# back once the copies and their extracted segments are gone. A route of a
# few nets beside the reordered wires started with 487,000 markers.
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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_2_finish_input.spef
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Margins in ps. Sign-off must read at least +2 ps of setup and +6 ps of
# hold, since flat timing at the top reads hold inside a slice 4 to 6 ps
# worse than the slice alone. A new buffer's nets have no wires until they
# are routed, so its hold slack here is a guess: the first buffer read
# 9.7 ps here and 7.5 ps once routed.
set setup_margin 4
set hold_margin 8

# Pins of a net and the places and footprints of their cells. The ASAP7
# flavours of a cell share one layout, so the name loses its Vt suffix.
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

remove_fillers

# Setup by Vt
# A capturing register that misses gets its SLVT twin, which has the same
# layout, so its wires stay. This runs ahead of the incremental router,
# whose callbacks would otherwise take the register's nets for new ones.
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(R|L)$} $master -> base]} {
    continue
  }
  if {[get_lib_cells -quiet */${base}_SL] eq ""} {
    continue
  }
  replace_cell $cell ${base}_SL
  puts "eco: [get_full_name $cell] $master to ${base}_SL"
}
report_worst_slack -max -digits 4

set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew by splitting
# A net of many sinks can reach its far sinks over sign-off's limit of
# 320 ps through its routed wire although its driver's own slew is short.
# In run 51, place5231 (BUFx24) drove 116 sinks in a 15 by 33 um area of
# the slice after the ECO stage's route of every net: 53.6 ps at its
# output, 386.6 ps at its slowest sink at the slow corner and 422.5 ps at
# the fast one, and sign-off failed 48 pins. A net of eight or more sinks
# whose sinks see more than the target gets a buffer for its slower half at
# that half's centre, as the top's closing rounds do; the slews are read
# before this stage's changes, since new nets have no parasitics until
# routed. A net of fewer sinks over the target is reported and left: there
# the driver's own slew, not the wire, is most of it (in run 51, an INVx1
# into one gate at 305 ps), and a buffer at the sink would only add load.
set slew_target 290.0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend slews [list $pin [get_property $pin slew_max] [$iterm getBBox]]
    }
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  if {![llength $slews] || [lindex $slews 0 1] <= $slew_target} {
    continue
  }
  if {[llength $slews] < 8} {
    puts [format "eco: %s, %d sinks, %.1f ps, left" [$net getName] [llength $slews] [lindex $slews 0 1]]
    continue
  }
  set far [lrange $slews 0 [expr {[llength $slews] / 2 - 1}]]
  set x 0.0
  set y 0.0
  set pins {}
  foreach item $far {
    set box [lindex $item 2]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend pins [lindex $item 0]
  }
  set location [list [ord::dbu_to_microns [expr {round($x / [llength $far])}]] [ord::dbu_to_microns [expr {round($y / [llength $far])}]]]
  set name eco_slew_$split
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  incr split
  puts [format "eco: %s for %d of %d sinks of %s, %.1f ps" $name [llength $pins] [llength $slews] [$net getName] [lindex $slews 0 1]]
}
puts "eco: $split nets split for slew"

# Setup by size
# Whatever still misses may change size, never gain a buffer.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

# Hold by delay buffers
# One buffer at a time in front of each pin that misses, placed at the pin.
set buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name eco_hold_$buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr buffers
    puts "eco: $name at [get_full_name $pin], [format %.2f [get_property $path slack]] ps"
  }
}
report_worst_slack -min -digits 4

# Legalization
# Every cell that was placed before and kept its size is locked, so that
# only new and resized cells move and the wires of the others still meet
# their pins.
set locked {}
dict for {inst master} $masters {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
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
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets changed: [lsort $changed]"

global_route -end_incremental

# The incremental global route may take up further nets, and the detailed
# router routes every net that has no wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco: [llength $unrouted] nets to route, among them [lrange [lsort $unrouted] 0 19]"

# The route and fill follow in a session of their own (eco_finish_fill.tcl).
write_db $::env(RESULTS_DIR)/6_2_finish_eco.odb
write_sdc $::env(RESULTS_DIR)/6_2_finish.sdc
