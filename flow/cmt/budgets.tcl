# Port budgets against the reference registers that sign-off picks
#
# The SDC counts every port budget from the register nearest the mean clock
# arrival (at_mean_arrival of the sign-off helper), and sign-off finds that
# register in a session of its own for each corner, after reading the
# parasitics and before the port delays. The pick moves with every new tree
# or route: run 33's slow pick, u_axi_port.gen_slot[3].u_slot.gen_entry[1].
# stored[29], came 13 ps before run 28's, which the closing stage had kept,
# so sign-off read axi_awaddr[22] at -41.7 ps where the flow read -28.5 ps.
# Here the session reads the SDC without its port delays, then the
# parasitics, and picks for each clock the register whose midway latency
# of the rising edge lies nearest the mean, as the helper does with one
# corner: at the slow corner for the max delays and at the fast corner for
# the min delays. It then writes the port delays with those pins, and
# reads them and the parasitics again, since the timer keeps the reduced
# models of the nets that it timed before the loads were all set.

proc budget_pick {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "budgets: no mean arrival of $clock at the $corner corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] [dict get $rising $name $corner]]
  }
  if {![llength $ranked]} {
    error "budgets: no register of $clock has a rising clock at the $corner corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
  puts [format "budgets: %s %s reference %s at %.1f ps, mean %.1f ps" $clock $corner $label [sta::time_sta_ui $time] [sta::time_sta_ui $mean]]
  return $label
}

# Writes lines as an SDC file, reads it, then the parasitics at every corner
proc read_part {file_name lines spef} {
  set file [open $file_name w]
  puts $file [join $lines "\n"]
  close $file
  read_sdc $file_name
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc read_signoff_budgets {sdc out spef} {
  set file [open $sdc]
  set all [split [read $file] "\n"]
  close $file
  set others {}
  foreach line $all {
    if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      lappend others $line
    }
  }
  if {[llength $others] == [llength $all]} {
    error "budgets: $sdc has no port delay with a reference pin"
  }
  set base [file rootname $out]
  read_part ${base}_clocks.sdc $others $spef
  source /opt/signoff/sdc.tcl
  set picks {}
  set lines {}
  set delays {}
  foreach line $all {
    if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\] -(max|min) } $line -> clock side]} {
        error "budgets: unread port delay: $line"
      }
      if {![dict exists $picks $clock,$side]} {
        dict set picks $clock,$side [budget_pick $clock [expr {$side eq "max" ? "slow" : "fast"}]]
      }
      set pin [dict get $picks $clock,$side]
      regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins \{$pin\}\]" line
      lappend delays $line
    }
    lappend lines $line
  }
  set file [open $out w]
  puts $file [join $lines "\n"]
  close $file
  read_part ${base}_delays.sdc $delays $spef
  return $picks
}
