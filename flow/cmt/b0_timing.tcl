# B0: corridor check, timing of the new route, Vt swaps on the media paths,
# and A0's hold buffers off the media input paths that no longer need them
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/pins.tcl
source [file dirname [info script]]/links.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/vt_swaps.tcl
source [file dirname [info script]]/b0_sta.tcl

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
b0_parasitics 6_1_b0_route
set outputs [get_ports -quiet -filter "direction == output" $ports]
set inputs [get_ports -quiet -filter "direction == input" $ports]
report_media_paths $outputs $inputs
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Slew and load over the whole top
report_check_types -max_slew -max_capacitance -violators

# Setup by Vt, with the margin of the top's last closing rounds
set setup_margin 3.0
if {[media_setup_swaps $outputs $inputs $setup_margin]} {
  report_media_paths $outputs $inputs
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}

# Slew by Vt, with the closing rounds' target under sign-off's 320 ps
media_slew_swaps 300.0

# Hold by buffers
# The ECO's new wires and Vt swaps move hold by a ps or so: run 44 read
# u_cmd_merge.media_data[49]/SI at -0.59 ps at the fast corner, where A0
# had kept +0.54 ps. Each register pin within the closing rounds' 3 ps of
# hold gets a buffer in front of it at its place, as the closing rounds
# do; only the new buffers are placed, and the nets that they split are
# routed again in the next session.
set hold_margin 3.0
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set end [get_property $path_end endpoint]
  if {![get_property $end is_port]} {
    lappend hold_ends [list [get_full_name $end] [get_property $path_end slack]]
  }
}
set hold_buffers {}
set split_nets {}
foreach item $hold_ends {
  lassign $item name slack
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend split_nets [[$iterm getNet] getName]
  set buffer_name eco_b0_hold_[llength $hold_buffers]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [centre $iterm] -buffer_name $buffer_name -net_name ${buffer_name}_net]]
  lappend hold_buffers $buffer
  puts [format "b0: %s at %s, %.2f ps of hold" [$buffer getName] $name $slack]
}
if {[llength $hold_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $hold_buffers {
    lassign [centre $inst] x y
    puts [format "b0: %s placed at %.3f %.3f" [$inst getName] $x $y]
  }
}
puts "b0: [llength $hold_buffers] hold buffers added"

# Hold buffers off the media input paths
# A0 met port hold on its media inputs with buffers in front of their
# loads, since its pins sat beside them. B0's pins are at the end of the
# corridor, whose buffer and M7 wire add the delay that those buffers gave:
# in run 44, media_cmd_ready kept 124.9 ps of hold at the fast corner behind
# three hold buffers, and missed setup to the media_data registers by
# 3.5 ps once every cell on the way had taken SLVT. A hold buffer (named
# hold by the flow's repair, eco_close_hold by the closing rounds) on a
# media input path still within the margin goes when the hold slack
# through it, less the slow-corner delay of it and of the buffers already
# taken off before it on that path, keeps the closing rounds' 12 ps of
# port hold. The slow delay bounds the fast one.
set port_hold_margin 12.0
# Each path is read into a list of its cells' output pins, cells and delays
# first: a new search leaves the path ends found before it dangling.
# A cell's delay is the arrival at its output pin less that at the point
# before it, its input pin.
set chains {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  set chain {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      lappend chain [list [get_full_name $pin] [get_full_name $cell] [get_property $cell ref_name] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  lappend chains [list [get_full_name [get_property $path_end startpoint]] $chain]
}
set removals {}
foreach item $chains {
  lassign $item start chain
  set taken 0.0
  foreach link $chain {
    lassign $link pin name master delay
    if {[dict exists $removals $name]} {
      set taken [expr {$taken + [dict get $removals $name]}]
      continue
    }
    if {![regexp {^(hold|eco_close_hold_)[0-9_]+$} $name] || ![regexp {^BUF} $master]} {
      continue
    }
    set hold_paths [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $hold_paths] == 0} {
      continue
    }
    set room [get_property [lindex $hold_paths 0] slack]
    if {$room - $taken - $delay >= $port_hold_margin} {
      dict set removals $name $delay
      set taken [expr {$taken + $delay}]
      puts [format "b0: %s off %s, %.1f ps at the slow corner, %.1f ps of hold through it" $name $start $delay $room]
    }
  }
}

# Each removed buffer's loads join its input net, which loses its wires and
# is routed again around the held wires in the next session. The buffer
# and its output net go by hand: the resizer's remove_buffers took the
# list of three as one name that it could not find, and then removed every
# buffer of the block (21,943 in a trial on run 44).
set merged {}
dict for {name delay} $removals {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    utl::error FLW 942 "b0: hold buffer $name has no input or output net, or drives a port."
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set merged [$in_net getName] 1
}
foreach name $split_nets {
  dict set merged $name 1
}
foreach inst $hold_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set merged [[$iterm getNet] getName] 1
    }
  }
}
if {[dict size $merged]} {
  set cleared 0
  foreach name [dict keys $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "b0: [dict size $removals] hold buffers removed, [llength $hold_buffers] added, $cleared nets to route again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FASTROUTE_TCL)
  # CUGR finds pins through the access points, which new cells lack until
  # pin access runs again (GRT-0076 on the first hold buffer's net without).
  pin_access
  global_route -use_cugr -allow_congestion -verbose
} else {
  puts "b0: no hold buffer removed or added"
}

write_db $::env(RESULTS_DIR)/6_1_b0_timing.odb
