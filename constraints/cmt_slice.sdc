# cmt_slice constraints for the func and shift modes, in ps and fF

# Mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "cmt_slice.sdc: unknown mode $sdc_mode"
}

# The Liberty views are written with ::cmt_views or CMT_VIEWS set to 1 and carry no driving cells, because
# write_timing_model would count the clock port's driver into every arc.
set sdc_views [expr {([info exists ::cmt_views] && $::cmt_views) || ([info exists ::env(CMT_VIEWS)] && $::env(CMT_VIEWS))}]

# With CMT_SCAN_FREE set to 1 the scan controls stay free, so that placement and repair see the scan paths at
# the functional period.
set sdc_scan_free [expr {[info exists ::env(CMT_SCAN_FREE)] && $::env(CMT_SCAN_FREE)}]

# clk_core
if {$sdc_mode eq "func"} {
    set core_period 888.8
} else {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan control
if {!$sdc_scan_free} {
    # Scan enable is 0 in func and 1 in shift, so each mode times only its own path through the scan muxes and
    # the entry clock gate's SE pin.
    set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_load 10 [all_outputs]
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}

# Port budgets
#
# Every slice port is a register at the spine edge, and its partner is a column or merge register of the top
# about 20 um away. Outside the slice a path spends about 60 ps in clock-to-output, 60 ps in the wire and its
# buffer, and up to 100 ps in skew between the two levels, so 250 ps is given to the outside in each direction.
# That leaves the slice 611 ps after 27 ps of uncertainty for a path that holds only a port register and its
# scan mux. Only wake goes further, straight to the entry clock gate, which sees the clock about 300 ps before
# the registers and so leaves it about 290 ps inside. The minimum is 0 on both sides, so the slice holds its own
# inputs and outputs, and the top checks hold again against the slice's views.
# Shift gives 40% of the 10 ns shift period to the outside.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
if {$sdc_mode eq "func"} {
    set port_budget 250
} else {
    set port_budget 4000
}
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
set_input_delay {*}$core_edge -max $port_budget $slice_inputs
set_input_delay {*}$core_edge -min 0 $slice_inputs
set_output_delay {*}$core_edge -max $port_budget $slice_outputs
set_output_delay {*}$core_edge -min 0 $slice_outputs

# Flow only: scan_en is constant in func and shifts at 10 ns, which the shift mode times. Its fan-out to every
# scan mux is left out of setup at the functional period, and its hold stays.
if {$sdc_scan_free} {
    set_false_path -setup -from [get_ports scan_en]
}
