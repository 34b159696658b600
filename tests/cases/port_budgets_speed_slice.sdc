# ============================================================================
# port_budgets_speed_slice.sdc  Case slice budgets with a speed grade hook
# ============================================================================

# Times in ps
if {[info exists ::env(SPEED_SDC)] && $::env(SPEED_SDC) ne ""} {
    source $::env(SPEED_SDC)
}

proc speed_budget {name default} {
    if {[info exists ::SPEED_BUDGET($name)]} {
        return $::SPEED_BUDGET($name)
    }
    return $default
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 350 [get_ports d]
set_input_delay {*}$outside -min 0 [get_ports d]

# q links flop to flop into the next slice's gated flops, whose clock runs
# behind the mean, so its minimum budget is negative.
set_output_delay {*}$outside -max [speed_budget q 600] [get_ports q]
set_output_delay {*}$outside -min -40 [get_ports q]
