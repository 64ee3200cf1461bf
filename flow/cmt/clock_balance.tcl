# cmt clock: balance each register group's tree to the slices' registers

# The slices' registers see the clock the slice's own mean latency after
# their clock pin. Each group's register tree, and apart from it the tree of
# the registers behind its clock gates, gets delay buffers ahead of its root
# until its mean arrival is within half a buffer of that.
set block [ord::get_db_block]
set latency_file [open $::env(CMT_SLICE_LATENCY_FILE)]
set slice_latency [string trim [read $latency_file]]
close $latency_file
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# One target for every group: the latest column's slice registers. Port
# registers sit in every group, and sign-off holds their arrivals within 5%
# of the period of each other, which per-column targets (24 ps apart in
# run 20) used up together with each tree's own skew.
set slice_arrival {}
foreach column {0 1 2 3} {
  set tap [$block findNet clk_tap_${column}_net]
  foreach iterm [$tap getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cmt_slice"} {
      set pin [sta::find_pin [$iterm getName /]]
      lappend slice_arrival [get_property $pin arrival_max_rise]
    }
  }
}
set target [expr {[tcl::mathfunc::max {*}$slice_arrival] + $slice_latency}]

foreach root [$block getInsts] {
  if {![regexp {^clk_(regs|gates)_(\d+)$} [$root getName] -> kind group]} {
    continue
  }

  # The group's register clock pins, found down the tree from its root
  set sinks {}
  set nets [list [[$root findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[string match ICG* $master]} {
        # Registers behind a clock gate count, not the gate itself.
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [regexp {^(BUF|ICG)} $master] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }

  for {set added 0} {$added < 24} {incr added} {
    set sum 0.0
    set count 0
    foreach pin $sinks {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    set mean [expr {$sum / $count}]
    set short [expr {$target - $mean}]
    puts [format "clock balance: group %d %s, %d registers at %.1f ps, slice registers at %.1f ps" \
      $group $kind $count $mean $target]
    if {$short < 10.0} {
      break
    }

    # One more delay buffer ahead of the group's root
    set input [$root findITerm A]
    set upstream [$input getNet]
    set name clk_delay_${kind}_${group}_$added
    set delay [odb::dbInst_create $block $delay_master $name]
    lassign [$root getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
  }
}

# Long wires
# A scan chain can end 500 um from its scan_out pin, and the port buffer
# stands at the flop, so the wire to the pin had no repeater: -246 ps at
# placement in run 23. Repeaters every 100 um took that path to -26 ps on
# the same database (4,457 buffers on 3,871 nets); the hold repair that
# follows takes back what they cost in hold. A repeater dropped over the
# middle of a slice lies 73 um from the nearest row, beyond the legalizer's
# default reach, so it gets the 80 um that the flow's own legalization has.
repair_design -max_wire_length 100
detailed_placement -max_displacement {80 80}
source $::env(FLOW_LIB)/cts_post.tcl
