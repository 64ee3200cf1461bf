# B0: corridor check, timing of the new route and Vt swaps on the media paths
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/pins.tcl

read_db $::env(RESULTS_DIR)/6_1_b0_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Corridor check
# Each media net must run on M7 down the corridor over the whole north row
# of slices. The ECO session left the corridor's box on the block.
set ports [ports_matching $::env(CMT_B0_PORTS)]
set corridor {}
foreach side {west south east north} {
  set property [odb::dbIntProperty_find $block b0_corridor_$side]
  if {$property eq "NULL"} {
    utl::error FLW 941 "The ECO session left no corridor on the block."
  }
  lappend corridor [$property getValue]
  odb::dbProperty_destroy $property
}
lassign $corridor corridor_west corridor_south corridor_east corridor_north
set north_row [expr {$corridor_north - $corridor_south}]
set m7 [[ord::get_db_tech] findLayer M7]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set outside {}
foreach name $ports {
  set wire [[[$block findBTerm $name] getNet] getWire]
  set spans {}
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
          continue
        }
        if {[$shape xMin] >= $corridor_west && [$shape xMax] <= $corridor_east && [$shape yMax] > $corridor_south} {
          lappend spans [list [expr {max([$shape yMin], $corridor_south)}] [expr {min([$shape yMax], $corridor_north)}]]
        }
      }
    }
  }

  # Overlapping pieces count once
  set length 0
  set reach $corridor_south
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} {
      set length [expr {$length + $high - $low}]
      set reach $high
    }
  }
  if {$length < 0.99 * $north_row} {
    lappend outside [format "%s (%.1f um)" $name [expr {$length / double($micron)}]]
  }
}
puts "b0: [expr {[llength $ports] - [llength $outside]}] of [llength $ports] media nets on M7 down the corridor"
if {[llength $outside]} {
  utl::error FLW 938 "Media nets off the corridor: [join $outside {, }]."
}

# Timing on the new route
# Extraction reorders every wire and drops the router's patches, so copies
# of the wires are extracted while the originals stay detached.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_b0_eco.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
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
write_spef $::env(RESULTS_DIR)/6_1_b0_route.spef
dict for {net wire} $originals {
  $net destroyParasitics
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_b0_route.spef
}

proc report_media_paths {outputs inputs} {
  foreach delay {max min} {
    report_checks -to $outputs -path_delay $delay -format end -group_path_count 5
    report_checks -from $inputs -path_delay $delay -format end -group_path_count 5
  }
  report_checks -to $outputs -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -from $inputs -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -to $outputs -path_delay min -fields {slew cap fanout} -digits 1
  report_checks -from $inputs -path_delay min -fields {slew cap fanout} -digits 1
}

set outputs [get_ports -quiet -filter "direction == output" $ports]
set inputs [get_ports -quiet -filter "direction == input" $ports]
report_media_paths $outputs $inputs
report_worst_slack -max
report_worst_slack -min

# Slew and load over the whole top
report_check_types -max_slew -max_capacitance -violators

# Setup by Vt
# A cell on a media path that misses setup goes to SLVT, which has the same
# layout, so the route stands.
set swapped 0
foreach path_end [concat \
  [find_timing_paths -to $outputs -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] \
  [find_timing_paths -from $inputs -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![regexp {^(.*)_(L|R)$} [$master getName] -> stem]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}_SL]
    if {$faster eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern ${stem}_SL]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    puts "b0: [$inst getName] [$master getName] to ${stem}_SL"
    $inst swapMaster $faster
    incr swapped
  }
}
puts "b0: $swapped cells on failing media paths swapped to SLVT"
if {$swapped} {
  report_media_paths $outputs $inputs
  report_worst_slack -max
  report_worst_slack -min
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
file copy -force $::env(RESULTS_DIR)/6_1_b0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
