# B0 ECO on A0's routed top, written as 6_1_eco.odb for eco_fill.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/pins.tcl
source [file dirname [info script]]/corridor.tcl

read_db $::env(CMT_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Nets by pins, and the places of their instances and ports
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Held cells
# A0's cells are locked around every legalization, so that only new and
# resized cells move. Clock nets are dont_touch, and a clock tree cell that
# repair resizes anyway gets its master back. Cells themselves are not made
# dont_touch: repair then stops with RSZ-3006 on the first net that has such
# a load.
remove_fillers
set held {}
set masters {}
foreach inst [$block getInsts] {
  lappend held $inst
  lappend masters [$inst getMaster]
}
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      lappend clock_cells [$iterm getInst] [[$iterm getInst] getMaster]
    }
  }
}
puts "b0: [llength $held] cells held, [llength $clock_nets] clock nets"

# Timing of A0 before the change, with its extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_b0_input.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_b0_input.spef
}
report_worst_slack -max
report_worst_slack -min
set ports [ports_matching $::env(CMT_B0_PORTS)]
if {[llength $ports] == 0} {
  utl::error FLW 931 "No port matches $::env(CMT_B0_PORTS)."
}
set outputs [get_ports -quiet -filter "direction == output" $ports]
if {[llength $outputs]} {
  report_checks -to $outputs -path_delay max -format end -group_path_count 5
}
set before [net_signatures]

# Corridor
# The floorplan's only M7 obstruction is the corridor. It goes, so that the
# pins and their wires can take its tracks.
lassign [open_corridor] corridor_west corridor_south corridor_east corridor_north
set die [$block getDieArea]
if {$corridor_north != [$die yMax]} {
  utl::error FLW 933 "The corridor ends at [expr {$corridor_north / double($micron)}] um, short of the north edge."
}
puts [format "b0: corridor on M7 from x = %.3f to %.3f um" \
  [expr {$corridor_west / double($micron)}] [expr {$corridor_east / double($micron)}]]

# Pin move
# The pins keep 0.5 um off each side of the corridor, away from the M7 power
# straps beside it. Each port is disconnected and connected again, which
# tells the incremental router that its net has changed.
set from [expr {$corridor_west / double($micron) + 0.5}]
set to [expr {$corridor_east / double($micron) - 0.5}]
place_edge_pins $ports north {M7} $from $to
foreach name $ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}
estimate_parasitics -placement
if {[llength $outputs]} {
  report_checks -to $outputs -path_delay max -format end -group_path_count 5
}

# Repair
# A buffer that repair drops over a slice is legalized into the nearest free
# rows, up to 80 um away, so a second round mends the wire it leaves. Only
# the new cells move: A0's are locked around each legalization. Setup repair
# removes no buffer of A0, since sign-off's frozen placement counts a removed
# cell, and hold buffers stop at 2% of the cells, half the ECO's limit.
# The moved nets and new cells are timed on placement estimates, which
# follow the corridor's length, since the corridor's route is as long as
# the straight one.
set displacement [expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
for {set round 0} {$round < 2} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2

  foreach {inst master} $clock_cells {
    if {[$inst getMaster] ne $master} {
      utl::warn FLW 934 "Clock tree cell [$inst getName] was resized, restored."
      $inst swapMaster $master
    }
  }
  set statuses {}
  foreach inst $held master $masters {
    lappend statuses [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement {*}$displacement} message]
  foreach inst $held status $statuses {
    $inst setPlacementStatus $status
  }

  # Where the new cells find no room among locked ones, A0's cells may make
  # way. The rules script counts every cell that moved against the 4% limit.
  if {$failed} {
    utl::warn FLW 935 "Legalization around A0's locked cells failed ($message), so it runs again with them free."
    detailed_placement {*}$displacement
  }
}
check_placement -verbose

# Global route
# The stock global router gives M7 over a slice no usable capacity while
# the slice's LEF obstructs M6 beneath it, so the media nets went over the
# slices on M2 to M6 and overflowed (trial on the placed top: 1 of 102 nets
# took the corridor). CUGR took all 102 through the corridor on M7. It
# routes every net afresh, which changes only the guides: the detailed
# router keeps every wire that stays. CUGR reported overflow on about a
# fifth of the placed top's nets by its own count, where the stock router
# had none away from the media nets, so congestion is allowed here and the
# detailed route and sign-off's routing check judge the result.
global_route -use_cugr -allow_congestion -verbose
report_worst_slack -max
report_worst_slack -min
if {[llength $outputs]} {
  report_checks -to $outputs -path_delay max -format end -group_path_count 5
}

# Reroute
# Only the nets whose pins changed or moved lose their wires, the moved
# ports' nets among them. The detailed router keeps the rest as they are.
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
set resized 0
foreach inst $held master $masters {
  if {[$inst getMaster] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [llength $held]}]
puts "b0: $added cells added, $resized resized, [llength $changed] nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -verbose 1

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Pins as placed
foreach name $ports {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      puts [format "b0: pin %s %s %.3f %.3f" $name [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
  }
}

write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
