# Flat timing of cmt with every slice linked in, one mode and one corner a session
#
# flat_timing.py sets libs, netlists, sdc, mode, propagate, top_spef, slice_spef, out_dir, threads and
# clock_pins above this line.

sta::set_thread_count $threads

# Netlists
foreach lib $libs {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design cmt

set slices [get_cells gen_slice*]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "FLAT slices [llength $slices]"
foreach slice $slices {
    puts "FLAT slice [get_full_name $slice] [get_property $slice ref_name]"
}
puts "FLAT srams [llength $srams]"
puts "FLAT cells [llength [get_cells -hierarchical *]]"

# Constraints
# The mode is chosen by the SDC itself. With a built tree the port budgets take their reference pins from it.
set ::SIGNOFF_MODE $mode
if {$propagate} {
    set ::clock_tree_built 1
}
read_sdc $sdc

# The SRAMs have a typical view only, so they take 10% in place of 5%, as in the partition's own constraints.
# The top's constraints carry no such line, since no SRAM is placed at the top.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

if {$propagate} {
    set_propagated_clock [all_clocks]
}

# Parasitics
# Read after the constraints, because a load set later is timed wrongly until the SPEF is read again.
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $slice_spef
    }
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
report_parasitic_annotation

# Drivers without a net
# The tree's dummy loads (clkload*) leave their outputs open, so no SPEF can name them. They are listed apart,
# and every other unannotated driver still fails the run.
set report [open $out_dir/annotation.rpt]
set floating [open $out_dir/floating.rpt w]
set floating_count 0
while {[gets $report line] >= 0} {
    if {[string match "Found * partially unannotated drivers." $line]} {
        break
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            puts $floating $name
            incr floating_count
        }
    }
}
close $report
close $floating
puts "FLAT floating_drivers $floating_count"

# Slack
foreach delay {max min} {
    report_worst_slack -$delay -digits 2
    report_tns -$delay -digits 2
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out_dir/worst_$delay.rpt
}

# Paths across a slice boundary
set boundary [get_pins -of_objects $slices]
puts "FLAT boundary_pins [llength $boundary]"
foreach delay {max min} {
    report_checks -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 -format json > $out_dir/crossing_$delay.json
    report_checks -path_delay $delay -through $boundary -format full_clock_expanded -digits 2 > $out_dir/crossing_$delay.rpt
}

# Clock arrival at every clk_core sink
# Flop and SRAM clock pins, without the clock gates. At placement there is no tree, so the clocks are
# propagated only here and the slack above stays ideal.
if {$clock_pins ne ""} {
    if {!$propagate} {
        set_propagated_clock [all_clocks]
    }
    set sinks [all_registers -clock_pins -clock clk_core]
    set file [open $clock_pins w]
    puts $file "pin\tcell\tlate_ps\tearly_ps"
    foreach pin $sinks {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $file "[get_full_name $pin]\t$cell\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
    }
    close $file
    puts "FLAT clock_sinks [llength $sinks]"
}

puts "FLAT done"
