# B0 corridor trial: the media port moved into the M7 corridor over the
# north-east slice, then a global route of a copy of the top
source $::env(FLOW_LIB)/pins.tcl
source [file dirname [info script]]/corridor.tcl

read_db $::env(CMT_TRIAL_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Corridor
lassign [open_corridor] west south east north
puts "trial: corridor [expr {$west / double($micron)}] to [expr {$east / double($micron)}] um, from [expr {$south / double($micron)}] um up"

# Media pins to the north edge, on M7 inside the corridor
set ports [ports_matching media_*]
puts "trial: [llength $ports] media pins"
place_edge_pins $ports north {M7} [expr {$west / double($micron) + 0.5}] [expr {$east / double($micron) - 0.5}]

# Global route, signals and clocks as in the flow
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(CMT_TRIAL_OUT)/congestion.rpt -allow_congestion -use_cugr -verbose

# Media nets with M7 guides in the corridor
set m7 [$tech findLayer M7]
set crossing 0
foreach name $ports {
  set net [[$block findBTerm $name] getNet]
  set guides [$net getGuides]
  set crosses 0
  foreach guide $guides {
    set box [$guide getBox]
    if {[$guide getLayer] eq $m7 && [$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] < $north && [$box yMax] > $south} {
      set crosses 1
    }
  }
  incr crossing $crosses
}
puts "trial: $crossing of [llength $ports] media nets have M7 guides inside the corridor"
write_db $::env(CMT_TRIAL_OUT)/trial_grt.odb

# Guides of the media nets outside the corridor's columns, by layer
set outside {}
foreach name $ports {
  set net [[$block findBTerm $name] getNet]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] >= $south && ([$box xMax] <= $west || [$box xMin] >= $east)} {
      dict incr outside [[$guide getLayer] getName]
    }
  }
}
puts "trial: media guides over the slice outside the corridor, by layer: $outside"
foreach name [lrange $ports 0 2] {
  set net [[$block findBTerm $name] getNet]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts "trial: $name [[$guide getLayer] getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
  }
}
