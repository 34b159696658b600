# ============================================================================
# port_budgets_tight_shift.sdc  Case slice budgets, q below its use in shift
# ============================================================================

# Times in ps
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 350 [get_ports d]
set_input_delay {*}$outside -min 0 [get_ports d]

# q fits its func budget, so only a check that reads the shift one fails.
# Its minimum budget is negative because q links flop to flop into the next
# slice's gated flops, whose clock runs behind the mean.
if {$mode eq "shift"} {
    set q_budget 20
} else {
    set q_budget 600
}
set_output_delay {*}$outside -max $q_budget [get_ports q]
set_output_delay {*}$outside -min -40 [get_ports q]
