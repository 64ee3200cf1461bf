# B0 ECO on A0's routed top: media pins into the corridor, their buffers and global route
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/pins.tcl
source [file dirname [info script]]/corridor.tcl
source [file dirname [info script]]/b0_guard.tcl
source [file dirname [info script]]/b0_sta.tcl

read_db $::env(CMT_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Supply connections
# A0's final database is read from a DEF, which keeps the cells' supply pins
# but not the rules that tie them, so the fill of B0 would leave its new
# fill cells unconnected (434,398 pins in run 30's first build).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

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

# A0 as routed
remove_fillers
set held {}
set places {}
foreach inst [$block getInsts] {
  lappend held $inst
  lappend places [$inst getLocation]
}
puts "b0: [llength $held] cells of A0"

# Timing of A0, from the parasitics that its final report extracted.
# Nothing is estimated: on estimates of the whole top, repair saw setup at
# -197 ps on 649 endpoints and hold at -71 ps, where A0's extraction gives
# -104 ps and -4 ps, and chased that error across the top.
set a0_spef [file rootname $::env(CMT_ECO_INPUT)].spef
if {![file exists $a0_spef]} {
  utl::error FLW 939 "No parasitics of A0 at $a0_spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $a0_spef
}
report_worst_slack -max
report_worst_slack -min
set ports [ports_matching $::env(CMT_B0_PORTS)]
if {[llength $ports] == 0} {
  utl::error FLW 931 "No port matches $::env(CMT_B0_PORTS)."
}
set outputs [get_ports -quiet -filter "direction == output" $ports]
set inputs [get_ports -quiet -filter "direction == input" $ports]
report_media_paths $outputs $inputs
set before [net_signatures]

# Corridor
# The floorplan's only M7 obstruction is the corridor. It goes, so that the
# pins and their wires can take its tracks.
lassign [open_corridor] corridor_west corridor_south corridor_east corridor_north
set die [$block getDieArea]
if {$corridor_north != [$die yMax]} {
  utl::error FLW 933 "The corridor ends at [expr {$corridor_north / double($micron)}] um, short of the north edge."
}
foreach side {west south east north} value [list $corridor_west $corridor_south $corridor_east $corridor_north] {
  odb::dbIntProperty_create $block b0_corridor_$side $value
}
puts [format "b0: corridor on M7 from x = %.3f to %.3f um" \
  [expr {$corridor_west / double($micron)}] [expr {$corridor_east / double($micron)}]]

# Pin move
# The pins keep 0.5 um off each side of the corridor, away from the M7 power
# straps beside it.
set from [expr {$corridor_west / double($micron) + 0.5}]
set to [expr {$corridor_east / double($micron) - 0.5}]
place_edge_pins $ports north {M7} $from $to

# Corridor buffers
# Slices have no rows, so nothing can repeat a media net over the north-east
# slice. Each media port gets a BUFx12f at the corridor's south end in the
# spine, which drives the 146 um of M7 to an output pin, or takes an input
# pin's M7 wire and drives the old loads. The buffers stand in columns of
# seven under their pins, in every other row, so that each M7 wire drops
# straight onto its buffer.
set buffer_cell BUFx12f_ASAP7_75t_L
set step [expr {($to - $from) / double([llength $ports])}]
set top_row [expr {$corridor_south / double($micron) - 1.404}]
set buffers {}
set index 0
foreach name $ports {
  set column [expr {$index / 7}]
  set x [expr {$from + (7 * $column + 3.5) * $step - 0.486}]
  set y [expr {$top_row - 2 * ($index % 7) * 0.27}]
  set base b0_[regsub -all {[^A-Za-z0-9]+} $name _]
  set net [[$block findBTerm $name] getNet]
  if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name $base -net_name ${base}_net
  } else {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name $base -net_name ${base}_net
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $buffer_cell]} {
      lappend buffers [$iterm getInst]
    }
  }
  incr index
}
if {[llength $buffers] != [llength $ports]} {
  utl::error FLW 936 "[llength $buffers] corridor buffers for [llength $ports] media ports."
}

# Legalization
# A0's cells are locked, so that only the corridor buffers move, and the
# script stops if any of A0's cells has moved all the same.
set statuses {}
foreach inst $held {
  lappend statuses [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $held status $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
set moved 0
foreach inst $held place $places {
  if {[$inst getLocation] ne $place} {
    puts "b0: [$inst getName] moved from $place to [$inst getLocation]"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 937 "$moved of A0's cells moved in legalization."
}
foreach inst $buffers {
  lassign [$inst getLocation] x y
  puts [format "b0: %s at %.3f %.3f" [$inst getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Route guard
# The media nets may cross the north row only on M7 in the corridor. In the
# first trial CUGR and the detailed router took 8 of them along M7 beside
# the corridor or along the die's north edge on M4 and M6. The guard stays
# on the block until the route session has routed the media nets.
puts "b0: [place_guard $corridor_west $corridor_south $corridor_east $corridor_north] guard obstructions"

# Global route
# The stock global router gives M7 over a slice no usable capacity while
# the slice's LEF obstructs M6 beneath it, so the media nets went over the
# slices on M2 to M6 and overflowed (trial on the placed top: 1 of 102 nets
# took the corridor). CUGR took all 102 through the corridor on M7. CUGR
# counts overflow on its own grid where the stock router found none, so
# congestion is allowed here. Only the changed nets are routed again, on
# CUGR's guides, and every other net keeps A0's wires.
# CUGR finds pins through the access points in the database, which the
# corridor buffers lack until pin access runs again (without it: GRT-0076 on
# the first buffer's input net).
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -use_cugr -allow_congestion -verbose

# Changed nets lose their wires
set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "b0: [llength $changed] nets changed"

# Every changed net must meet a corridor buffer.
set strays {}
foreach name $changed {
  set reached 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[lsearch -exact $buffers [$iterm getInst]] >= 0} {
      set reached 1
    }
  }
  if {!$reached} {
    lappend strays $name
  }
}
if {[llength $strays]} {
  utl::error FLW 940 "Nets changed away from the corridor buffers: [lsort $strays]."
}

# The detailed route of the changed nets follows in a session of its own
# (b0_route.tcl), which also removes the guard.
write_db $::env(RESULTS_DIR)/6_1_b0_eco.odb
write_sdc $::env(RESULTS_DIR)/6_1_b0_eco.sdc
