# cmt clock: balance each column's register tree to its slices

# The slices' registers see the clock the slice's own mean latency after
# their clock pin. Each column's register tree gets delay buffers ahead of
# its root until its mean arrival is within half a buffer of that.
set block [ord::get_db_block]
set latency_file [open $::env(CMT_SLICE_LATENCY_FILE)]
set slice_latency [string trim [read $latency_file]]
close $latency_file
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach column {0 1 2 3} {
  set tap [$block findNet clk_tap_${column}_net]
  set slice_arrival {}
  foreach iterm [$tap getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cmt_slice"} {
      set pin [sta::find_pin [$iterm getName /]]
      lappend slice_arrival [get_property $pin arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$slice_arrival] + $slice_latency}]

  # The column's register clock pins, found down the tree from its root
  set root [$block findInst clk_regs_$column]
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
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [string match clk* [$inst getName]] && [$output getNet] ne "NULL"} {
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
    puts [format "clock balance: column %d, %d registers at %.1f ps, slices' registers at %.1f ps" \
      $column $count $mean $target]
    if {$short < 10.0} {
      break
    }

    # One more delay buffer ahead of the column's root
    set input [$root findITerm A]
    set upstream [$input getNet]
    set name clk_delay_${column}_$added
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
detailed_placement
source $::env(FLOW_LIB)/cts_post.tcl
