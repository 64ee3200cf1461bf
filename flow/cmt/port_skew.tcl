# Port skew of the top's port registers, by Vt of their clock cells
#
# Sign-off holds every port register, one logic cone from a port (the
# first register of a scan chain among them), to 44.4 ps of the mean clock
# arrival at every corner. In run 28, 88 of them came 45 to 66 ps late, and
# in run 31 one at the slow corner and five at the fast one. The cells of their clock paths change to
# faster Vt, from the leaf up, wherever no register under the cell is
# early, and the leaves of early port registers change to slower Vt where
# no register under them is late. The flow's arrivals stood 29 to 42 ps
# above sign-off's in run 28 for every register alike, so each corner is
# judged against the flow's own mean, with 36 ps.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc port_registers {block} {
  set found {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(scan_en|scan_mode|rst_)} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $forward]} {incr depth} {
    set next {}
    foreach net $forward {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set found $inst 1
          }
          continue
        }
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set forward $next
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $backward]} {incr depth} {
    set next {}
    foreach net $backward {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found $inst 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set backward $next
  }
  return [dict keys $found]
}

# Arrival at the slow corner (max) or the fast one (min), with both loaded
proc clock_arrival {inst {side max}} {
  return [get_property [sta_pin [$inst findITerm CLK]] arrival_${side}_rise]
}

# Earliest register arrival under a clock cell
proc earliest_under {inst} {
  set earliest 1e9
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $earliest
  }
  foreach iterm [sinks_of [$output getNet]] {
    set sink [$iterm getInst]
    if {[is_register $sink]} {
      set earliest [expr {min($earliest, [clock_arrival $sink])}]
    } elseif {![[$sink getMaster] isBlock]} {
      set earliest [expr {min($earliest, [earliest_under $sink])}]
    }
  }
  return $earliest
}

# Latest register arrival under a clock leaf
proc latest_under {inst} {
  set latest 0.0
  foreach iterm [sinks_of [[output_of $inst] getNet]] {
    set sink [$iterm getInst]
    if {[is_register $sink]} {
      set latest [expr {max($latest, [clock_arrival $sink])}]
    }
  }
  return $latest
}

proc balance_port_registers {block} {
  set core_registers {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_register $inst]} {
      dict set core_registers $inst $pin
    }
  }
  set port_registers {}
  foreach inst [port_registers $block] {
    if {[dict exists $core_registers $inst]} {
      lappend port_registers $inst
    }
  }
  set clock_swaps 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set total 0.0
    set fast_total 0.0
    set count 0
    dict for {inst pin} $core_registers {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      set fast_total [expr {$fast_total + [get_property $pin arrival_min_rise]}]
      incr count
    }
    set mean [expr {$total / $count}]
    set fast_mean [expr {$fast_total / $count}]
    set late {}
    set early {}
    set latest 0.0
    set earliest 1e9
    foreach inst $port_registers {
      set arrival [clock_arrival $inst]
      set fast [clock_arrival $inst min]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      if {$arrival > $mean + 36.0 || $fast > $fast_mean + 36.0} {
        lappend late $inst
      } elseif {$arrival < $mean - 36.0 || $fast < $fast_mean - 36.0} {
        lappend early $inst
      }
    }
    puts [format "eco: %d port registers of %d clk_core registers, mean %.1f ps (%.1f ps fast), from %.1f to %.1f ps, %d late, %d early" [llength $port_registers] $count $mean $fast_mean $earliest $latest [llength $late] [llength $early]]
    set slower {}
    foreach inst $early {
      set cell [[driver_of [[$inst findITerm CLK] getNet]] getInst]
      if {$cell ne "NULL" && [regexp {^BUF.*_(SL|L)$} [[$cell getMaster] getName]] && [latest_under $cell] < $mean + 10.0} {
        dict set slower $cell 1
      }
    }
    foreach cell [dict keys $slower] {
      set master [[$cell getMaster] getName]
      set twin [regsub {_SL$} $master _L]
      if {$twin eq $master} {
        set twin [regsub {_L$} $master _R]
      }
      $cell swapMaster [[ord::get_db] findMaster $twin]
      incr clock_swaps
      puts "eco: [$cell getName] $master to $twin"
    }
    set chosen {}
    foreach inst $late {
      set cell [[driver_of [[$inst findITerm CLK] getNet]] getInst]
      while {$cell ne "NULL" && [regexp {^(BUF|ICG|CKINV|INV)} [[$cell getMaster] getName]]} {
        if {![string match *_SL [[$cell getMaster] getName]]} {
          if {[earliest_under $cell] > $mean - 20.0} {
            dict set chosen $cell 1
          }
          break
        }
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [driver_of [$input getNet]] eq "NULL"} {
          break
        }
        set cell [[driver_of [$input getNet]] getInst]
      }
    }
    if {[dict size $chosen] + [dict size $slower] == 0} {
      break
    }
    foreach cell [dict keys $chosen] {
      set master [[$cell getMaster] getName]
      set twin [regsub {_(R|L)$} $master _SL]
      $cell swapMaster [[ord::get_db] findMaster $twin]
      incr clock_swaps
      puts "eco: [$cell getName] $master to $twin"
    }
  }
  puts "eco: $clock_swaps clock cells of another Vt"
  return $clock_swaps
}

# Port registers behind a closing-stage clock buffer
# The closing stage gives a register far from its clock leaf a buffer of
# its own (eco_clock*), which hangs that register one level below the rest
# of the tree. In run 34, the four read-address port registers under
# eco_clock_0, whose leaf driver stands 94 um away, came 43.5 ps after the
# mean at the fast corner here (46.5 ps at sign-off, against 44.4 ps),
# while the Vt of their clock path was spent. Such a buffer, when a port
# register under it is more than $threshold ps late at either corner, is
# hung from its leaf driver's own driver instead: one level up the tree.
proc rehang_clock_buffers {block threshold} {
  set total 0.0
  set fast_total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_register $inst]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      set fast_total [expr {$fast_total + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set fast_mean [expr {$fast_total / $count}]
  set buffers {}
  foreach inst [port_registers $block] {
    set late [expr {max([clock_arrival $inst] - $mean, [clock_arrival $inst min] - $fast_mean)}]
    if {$late <= $threshold} {
      continue
    }
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match eco_clock* [[$driver getInst] getName]]} {
      dict set buffers [$driver getInst] $late
    }
  }
  set moved 0
  dict for {buffer late} $buffers {
    set input [$buffer findITerm A]
    set leaf [driver_of [$input getNet]]
    # Only a buffer may be stepped over, since an inverter would turn the
    # clock over.
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set above [driver_of [[[$leaf getInst] findITerm A] getNet]]
    if {$above eq "NULL" || ![regexp {^(BUF|CKINV|INV|ICG)} [[[$above getInst] getMaster] getName]]} {
      continue
    }
    $input disconnect
    $input connect [$above getNet]
    incr moved
    puts [format "eco: %s, %.1f ps late, hung from %s instead of %s" [$buffer getName] $late [[$above getInst] getName] [[$leaf getInst] getName]]
  }
  return $moved
}
