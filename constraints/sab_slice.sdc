# ============================================================================
# sab_slice.sdc  Slice constraints for modes func and shift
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
# Clock core_clk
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
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
# Every input, the clock too, comes from a buffer of the top below the slice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every output reaches one register input of the top across a short wire.
set_load 3.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The ingress word to the far slice crosses the top strip and takes 100 ps
# more than the other inputs.
set ingress_inputs [get_ports in_*]
set_input_delay {*}$outside -max [speed_budget ingress 450] $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs

set early_inputs [get_ports {meta_* time_base* core_rst_n}]
set_input_delay {*}$outside -max [speed_budget early 350] $early_inputs
set_input_delay {*}$outside -min 0 $early_inputs

set register_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max [speed_budget register_inputs 350] $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

# The enable is captured by the entry gate, clocked about 250 ps ahead of the
# registers. Ideal clocks hide that advance, so it is added by hand until the
# tree is built and the reference pin carries it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set gate_advance 0
} else {
    set gate_advance 250
}
set_input_delay {*}$outside -max [expr {[speed_budget clock_enable 350] + $gate_advance}] [get_ports clock_enable]
set_input_delay {*}$outside -min 0 [get_ports clock_enable]

# The live ready holds the egress register, so it arrives as late as an
# egress output leaves. At FF it can reach the far slice a few picoseconds
# before that slice's mean, so the slice holds its inputs from 20 ps before.
set_input_delay {*}$outside -max [speed_budget out_tready 650] [get_ports out_tready]
set_input_delay {*}$outside -min [speed_budget out_tready_min -20] [get_ports out_tready]

# The egress outputs are held 20 ps past the mean, because at FF the top's
# paths from some slices to the egress pins take less than the top's clock
# offset from that slice's mean.
set egress_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tvalid out_tuser*}]
set_output_delay {*}$outside -max [speed_budget egress 650] $egress_outputs
set_output_delay {*}$outside -min -20 $egress_outputs

# A negative minimum asks the slice to hold its status outputs 20 ps past
# the mean, because the top's status registers under u_slice2 are clocked
# later than that slice's mean at FF.
set status_outputs [get_ports {idle reg_ready reg_rdata*}]
set_output_delay {*}$outside -max [speed_budget status 480] $status_outputs
set_output_delay {*}$outside -min -20 $status_outputs

# Scan budgets follow the period of the mode. In shift every chain segment
# ends on a lockup latch, which launches on the falling edge, so the link
# into a scan input takes over half a period outside. A scan output leaves
# the last slice for the top's scan output, which keeps a quarter period,
# through the top's port buffer. In func the scan ports carry nothing, and
# the layout times them with the plain shares.
if {$mode eq "shift"} {
    set scan_in_budget  [expr {0.60 * $core_period}]
    set scan_out_budget [expr {0.27 * $core_period}]
} else {
    set scan_in_budget  [expr {0.35 * $core_period}]
    set scan_out_budget [expr {0.25 * $core_period}]
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The test controls are constants under case analysis here. The layout flow
# frees them to buffer the scan enable, and then times them from the top.
set_input_delay {*}$outside -max [expr {0.35 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
