# cmt constraints for the func and shift modes, in ps and fF

# Mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "cmt.sdc: unknown mode $sdc_mode"
}

# With CMT_SCAN_FREE set to 1 the scan controls stay free, so that placement and repair see the scan paths at
# the functional period.
set sdc_scan_free [expr {[info exists ::env(CMT_SCAN_FREE)] && $::env(CMT_SCAN_FREE)}]

# Clocks
if {$sdc_mode eq "func"} {
    set core_period 888.8
    set cfg_period 4000.0
} else {
    set core_period 10000.0
    set cfg_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Scan control
if {!$sdc_scan_free} {
    # Both scan controls are 0 in func and 1 in shift. scan_mode holds the reset synchronizers released, and
    # scan_en selects the scan path of every flop and opens the slices' entry gates.
    set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]
} else {
    # The flow leaves scan_en free so that repair sees the shift paths into SI, and keeps scan_mode at its
    # mode's value, because its reset bypass is no path of either mode.
    set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_mode]
}

# Each slice ties the three low bits of a media command's second length to 0, and its view has no arc for them.
# The case analysis passes that constant on, so the command queues' copies of these bits are known constants and
# not unconstrained endpoints.
set_case_analysis 0 [get_pins {*/cmd_data[93] */cmd_data[94] */cmd_data[95]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# Port groups
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set cfg_scan_ports [get_ports {scan_in[38] scan_in[39] scan_out[38] scan_out[39]}]
set core_scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_name $port] ni {scan_in[38] scan_in[39] scan_out[38] scan_out[39]}} {
        lappend core_scan_ports $port
    }
}

# Port budgets
#
# Host inputs are held to the B0 figure of 462 ps and media outputs to 445 ps in both revisions, so the B0 change
# needs no new timing inside the spine. Shift gives 40% of the 10 ns shift period to the outside.
proc cmt_port_delays {edge budget ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $budget $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

if {$sdc_mode eq "func"} {
    array set budget {host_in 462 host_out 356 media_in 356 media_out 445 axi 445 repack 400 reg 1800 scan 356 cfg_scan 1800}
} else {
    array set budget {host_in 4000 host_out 4000 media_in 4000 media_out 4000 axi 4000 repack 4000 reg 4000 scan 4000 cfg_scan 4000}
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# clk_core interfaces
cmt_port_delays $core_edge $budget(host_in) [get_ports -filter "direction == input" host_*]
cmt_port_delays $core_edge $budget(host_out) [get_ports -filter "direction == output" host_*]
cmt_port_delays $core_edge $budget(media_in) [get_ports -filter "direction == input" media_*]
cmt_port_delays $core_edge $budget(media_out) [get_ports -filter "direction == output" media_*]
cmt_port_delays $core_edge $budget(axi) [get_ports axi_*]
cmt_port_delays $core_edge $budget(repack) [get_ports repack_*]
cmt_port_delays $core_edge $budget(scan) [get_ports {scan_en scan_mode}]
cmt_port_delays $core_edge $budget(scan) $core_scan_ports

# Flow only: scan_en is constant in func and shifts at 10 ns, which the shift mode times. Its fan-out to every
# scan mux is left out of setup at the functional period, and its hold stays.
if {$sdc_scan_free} {
    set_false_path -setup -from [get_ports scan_en]
}

# clk_cfg interfaces
cmt_port_delays $cfg_edge $budget(reg) [get_ports reg_*]
cmt_port_delays $cfg_edge $budget(cfg_scan) $cfg_scan_ports

# Asynchronous resets
#
# Each reset pin is sampled only at the D pin of the first flop of a two-flop synchronizer in its own domain, so
# both its edges arrive at any time and take no clocked budget.
# We bound the pin-to-synchronizer path to 800 ps, so that a change reaches the first stage within a core cycle.
set_max_delay -ignore_clock_latency 800 -from $reset_ports
# A hold miss at the first stage only delays the change by a cycle, which the second stage then resolves.
set_false_path -hold -from $reset_ports

# Crossings between clk_cfg and clk_core
#
# Configuration and status cross by a request/acknowledge handshake. Each request and acknowledge passes a
# two-flop synchronizer, and the data is held stable until the transfer completes, so the receiving side loads
# it at least one full cycle of its own clock after the request changes.
# We bound every path between the clocks to 800 ps, which settles the data within the shorter, 888.8 ps cycle.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same bound for status and acknowledges going back.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The clocks have no fixed phase, so hold between them is no check. The bound above stays.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same reason, in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
