# ============================================================================
# port_budgets_hold.sdc  Case slice budgets, d above its earliest use at FF
# ============================================================================

# Times in ps
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# d arrives 50 ps or more after the mean at SS and 23 ps at FF, so its
# minimum budget holds at SS alone.
set_input_delay {*}$outside -max 350 [get_ports d]
set_input_delay {*}$outside -min 35 [get_ports d]

# q links flop to flop into the next slice's gated flops, whose clock runs
# behind the mean, so its minimum budget is negative.
set_output_delay {*}$outside -max 600 [get_ports q]
set_output_delay {*}$outside -min -40 [get_ports q]
