# Scan insertion on the database: flop swap and stitching by placement
#
# scan_replace fails on ASAP7, so we do both steps with odb. Synthesis maps
# every flop to DFFHQNx*, and the swap to SDFHx* keeps the QN function
# (QN = !D with SE low), so no logic changes. Along a chain each QN feeds
# the next SI, so shift data inverts at every stage.

# Flops of synchronizer wrappers, found by instance path
proc scan_skip_prefixes {} {
  set prefixes {}
  set rtlil [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
  while {[gets $rtlil line] >= 0} {
    # slang names each copy of a module after its path: cmt_sync$cmt.u_regs.u_sync
    if {[regexp {^module \\([^$]+)\$(\S+)$} $line -> module path]
        && $module in $::env(SCAN_SKIP_MODULES)} {
      lappend prefixes "[join [lrange [split $path .] 1 end] .]."
    }
  }
  close $rtlil
  return $prefixes
}

proc scan_skipped {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set prefixes [scan_skip_prefixes]
  set swapped 0
  set skipped {}
  set other {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"
          && ![string match ICG* $master]} {
        lappend other "[$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    if {[scan_skipped $name $prefixes]} {
      lappend skipped $name
      continue
    }

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }

  utl::info FLW 901 "Scan swap: $swapped flops to SDFH, [llength $skipped] synchronizer flops left out."
  foreach name $skipped {
    puts "  not in a chain: $name"
  }
  foreach name $other {
    utl::warn FLW 902 "Sequential cell without a scan twin: $name"
  }
}

# Clock port that drives a pin, traced back through clock gates and buffers
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

proc scan_distance {inst pin} {
  lassign [$inst getLocation] x y
  set box [$pin getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

proc scan_bterm_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Net that feeds scan_in[index], behind the port buffer if there is one
proc scan_input_net {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Hand scan_out[index] from its tie cell to a net driven from the chain's end
proc scan_connect_output {block index last_net location} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]

  # A port buffer from placement stays and takes the chain's end
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $last_net
      return
    }
  }

  if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $block "scan_out_$index"]
    $bterm connect $net
  } else {
    foreach term [$net getITerms] {
      $term disconnect
    }
  }

  # Buffer at the last flop, so that the port's wire does not load a functional net
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $net
}

proc scan_remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach term [$inst getITerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Flops in serpentine order over vertical strips (lsort is stable), so that every cut of the
# list is a compact patch of the core
proc scan_serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# chains: list of clock:first-last, e.g. clk_core:0-29 clk_cfg:30-31
proc stitch_scan_chains {chains limit} {
  set block [ord::get_db_block]
  set strip [expr {10 * [$block getDbUnitsPerMicron]}]

  set domains {}
  foreach spec $chains {
    regexp {^(\w+):(\d+)-(\d+)$} $spec -> clock first last
    dict set domains $clock [list $first $last]
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      utl::error FLW 903 "Scan flop [$inst getName] is clocked by '$clock', which has no chain."
    }
    dict lappend flops $clock $inst
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  dict for {clock range} $domains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set members [scan_serpentine [dict get $flops $clock] $strip]
    set length [expr {([llength $members] + $count - 1) / $count}]
    # Stitch anyway, so that placement goes on and the target check sees the chains
    if {$length > $limit} {
      utl::warn FLW 904 "$clock needs chains of $length flops, over the limit of $limit."
    }

    # Segments run west to east, and so do the chains' port pairs
    set ports {}
    for {set index $first} {$index <= $last} {incr index} {
      lappend ports [list $index [scan_bterm_x $block "scan_in\[$index\]"]]
    }
    set ports [lsort -integer -index 1 $ports]

    for {set segment 0} {$segment < $count} {incr segment} {
      set index [lindex $ports $segment 0]
      set chain [lrange $members [expr {$segment * $length}] [expr {($segment + 1) * $length - 1}]]

      # Start at the end nearer to the chain's scan_in pin
      set pin [$block findBTerm "scan_in\[$index\]"]
      if {[scan_distance [lindex $chain end] $pin] < [scan_distance [lindex $chain 0] $pin]} {
        set chain [lreverse $chain]
      }

      # Out on the even flops and back on the odd ones, so that the chain also ends near its pins
      set out {}
      set back {}
      foreach {first second} $chain {
        lappend out $first
        if {$second ne ""} {
          lappend back $second
        }
      }
      set chain [concat $out [lreverse $back]]

      set net [scan_input_net $block $index]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_QN"]
          $output connect $net
        }
      }
      scan_connect_output $block $index $net [[lindex $chain end] getLocation]

      puts $report "chain $index $clock [llength $chain] scan_in\[$index\] -> scan_out\[$index\]"
      foreach inst $chain {
        puts $report "  [$inst getName]"
      }
    }
    utl::info FLW 905 "Scan: [llength $members] $clock flops in $count chains of at most $length."
  }
  close $report
  scan_remove_idle_ties $block
}
