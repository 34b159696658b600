# ============================================================================
# sab_top.sdc  Top level constraints for modes func and shift
# ============================================================================

# Times in ps, loads in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The functional period is 1000 ps unless a speed grade sets its own in a
# settings file: the flow names it in SPEED_SDC, sign-off reads it ahead of
# this file. It sets ::CORE_PERIOD and may set ::SPEED_BUDGET entries.
if {[info exists ::env(SPEED_SDC)] && $::env(SPEED_SDC) ne ""} {
    source $::env(SPEED_SDC)
}
set func_period 1000
if {[info exists ::CORE_PERIOD]} {
    set func_period $::CORE_PERIOD
}

# speed_budget NAME DEFAULT: a port budget in ps, the speed grade's if it
# sets one
proc speed_budget {name default} {
    if {[info exists ::SPEED_BUDGET($name)]} {
        return $::SPEED_BUDGET($name)
    }
    return $default
}
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $func_period
}
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The flow table macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift holds scan enable and test mode, so chains shift and gates stay open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation holds both test controls low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Neighbouring blocks drive every input from a buffer and load every output
# with one input pin and a short stub at the edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# West edge: ingress and time base
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set west_inputs [get_ports {in_tdata* in_tkeep* in_tlast in_tvalid in_tuser* time_base*}]
set_input_delay {*}$core_outside -max 450 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# The parser samples the ready with the same margin as it launches data.
set_output_delay {*}$core_outside -max 450 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# ----------------------------------------------------------------------------
# South edge: egress streams
# ----------------------------------------------------------------------------
set egress_outputs [get_ports {out*_tdata* out*_tkeep* out*_tlast out*_tvalid out*_tuser*}]
set_output_delay {*}$core_outside -max 550 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# The switching matrix returns its ready across the same distance.
set egress_ready [get_ports out*_tready]
set_input_delay {*}$core_outside -max 550 $egress_ready
set_input_delay {*}$core_outside -min 0 $egress_ready

# ----------------------------------------------------------------------------
# East edge: register ring and test
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -max 3500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -max 3500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Chains 0 to 7 shift on the core clock and chain 8 on the ring clock. The
# lockup latch launches each scan output on the falling edge, so outputs
# keep a quarter period.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.35 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Scan outputs carry data only while scan_en is high. In func mode they
# follow the last flop of each chain, which nothing outside reads.
if {$mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}

# The test controls are constants under case analysis here. The layout flow
# frees them to buffer the scan enable, and then times them from the top.
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through the two-flop
# synchronizer of its domain, so it gets a bound of one core period in place
# of a setup check and no hold check.
# The bound ignores clock latency, so the launch must not count the mean
# clock arrival either: the delays name the bare clocks.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# Requests and acknowledges cross by a four-phase handshake through two-flop
# synchronizers while the payload is held. The bound of one core period
# keeps every payload bit settled before the synchronized request is read.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
