# ============================================================================
# port_budgets_guard.sdc  Case slice budgets, q inside its budget by less
#                         than the guard band
# ============================================================================

# Times in ps. q's budget is 24 ps above that of port_budgets_tight.sdc, so
# it keeps about 5 ps, inside its budget and under the 10 ps guard band.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 350 [get_ports d]
set_input_delay {*}$outside -min 0 [get_ports d]

# q links flop to flop into the next slice's gated flops, whose clock runs
# behind the mean, so its minimum budget is negative.
set_output_delay {*}$outside -max 44 [get_ports q]
set_output_delay {*}$outside -min -40 [get_ports q]
