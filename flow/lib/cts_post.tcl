# Clock tree completion and timing repair

# SRAM clock pins to the nearest leaf buffer of their own clock
set block [ord::get_db_block]
foreach entry $::cmt_macro_clocks {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance -1
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf* [$leaf getName]]} {
      continue
    }
    set output [$leaf findITerm Y]
    set leaf_net [$output getNet]
    if {$leaf_net eq "NULL"} {
      continue
    }
    # The leaf must belong to the tree under the SRAM's old clock net.
    set driver $leaf
    set root_found 0
    for {set depth 0} {$depth < 32} {incr depth} {
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      if {[[$input getNet] getName] eq $root_name} {
        set root_found 1
        break
      }
      set upstream [[$input getNet] getFirstOutput]
      if {$upstream eq "NULL"} {
        break
      }
      set driver [$upstream getInst]
    }
    if {!$root_found} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf buffer under $root_name for $inst_name"
  }
  $pin connect $best
  puts "cts_post: $inst_name/clk on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Constraints again, now with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CMT_SDC)
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
