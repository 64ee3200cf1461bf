# The held route of flow/lib/held_route.tcl on a small routed block
# (tests/cases/held_route), in three cases:
#   1. no net to route: the detailed router is not started, no violation
#      is reported, and every net keeps its wires unchanged;
#   2. one net without wires, with new guides: it is routed around the
#      held wires of the others, with no violation left;
#   3. a violation that lies near no signal wire: another pass stops with
#      an error instead of routing nothing.
# HELD_ROUTE_TCL names the library to try (flow/lib/held_route.tcl if unset),
# so that the check can be seen to fail on an earlier version of it.
# Prints "held route check: PASS" or ends with an error.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(HELD_ROUTE_TCL)]} {
  source $::env(HELD_ROUTE_TCL)
} else {
  source [file dirname [info script]]/../flow/lib/held_route.tcl
}

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/held_route_check
file mkdir $reports

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc wire_sizes {block} {
  set sizes {}
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "held route check: [$net getName] has no wires"
    }
    dict set sizes [$net getName] [$wire length]
  }
  return $sizes
}

proc fail {message} {
  error "held route check: FAIL: $message"
}

set before [wire_sizes $block]
if {[dict size $before] < 20} {
  fail "the routed case holds only [dict size $before] signal nets"
}
puts "held route check: [dict size $before] signal nets routed"

# Case 1
set report $reports/none_drc.rpt
if {[catch {held_detailed_route $block check_held_wires $report -verbose 0} markers]} {
  fail "case 1, no net to route: $markers"
}
if {$markers != 0} {
  fail "case 1, no net to route: $markers violations reported"
}
if {[$block findNet check_held_wires] ne "NULL"} {
  fail "case 1: the held wires' net is left in the block"
}
set after [wire_sizes $block]
dict for {name size} $before {
  if {[dict get $after $name] != $size} {
    fail "case 1: the wires of $name changed"
  }
}
puts "held route check: case 1 (no net to route) passed"

# Case 2
set candidates {}
foreach net [signal_nets $block] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend candidates [list [llength [$net getITerms]] [$net getName]]
  }
}
set name [lindex [lsort -integer -index 0 $candidates] end 1]
set net [$block findNet $name]
odb::dbWire_destroy [$net getWire]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -allow_congestion
set report $reports/one_drc.rpt
if {[catch {held_detailed_route $block check_held_wires $report -verbose 0} markers]} {
  fail "case 2, $name to route: $markers"
}
if {$markers != 0} {
  fail "case 2, $name to route: $markers violations reported"
}
if {[[$block findNet $name] getWire] eq "NULL"} {
  fail "case 2: $name was not routed"
}
set after [wire_sizes $block]
dict for {other size} $before {
  if {$other ne $name && [dict get $after $other] != $size} {
    fail "case 2: the wires of held net $other changed"
  }
}
puts "held route check: case 2 ($name, [llength [$net getITerms]] pins, routed around the held wires) passed"

# Case 3
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$die xMax] + 20 * $dbu) / double($dbu)}]
set y [expr {([$die yMax] + 20 * $dbu) / double($dbu)}]
set report $reports/far_drc.rpt
set file [open $report w]
puts $file "violation type: Short"
puts $file "\tsrcs: net_none"
puts $file "\tbbox = ( $x, $y ) - ( [expr {$x + 0.1}], [expr {$y + 0.1}] ) on Layer M2"
close $file
set ::env(CMT_ROUTE_PASS) 1
if {![catch {route_again $block $report $reports/far.odb $reports/far_again} message]} {
  fail "case 3: another pass was prepared for a violation near no signal wire"
}
if {![string match "*no signal net has wires within*" $message]} {
  fail "case 3: another pass stopped with an unexpected error: $message"
}
puts "held route check: case 3 (a violation near no signal wire) passed"
puts "held route check: PASS"
