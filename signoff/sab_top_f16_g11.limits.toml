# ============================================================================
# sab_top_f16_g11.limits.toml  Top level limits of the 1.1 GHz speed grade,
#                              64 flows, from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 30000                   # twice the planned 15,000 top cells

[limits]
ir_drop_pct = 1.8               # top share of the 3% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909             # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Edge budgets
# ----------------------------------------------------------------------------

# West edge: ingress and time base from the parser and PTP unit
[[timing.port]]
name     = ["in_t*", "time_base*"]
modes    = ["func"]
input_ns = [0.0, 0.45]

# South edge: egress streams to the switching matrix
[[timing.port]]
name      = ["out*_t*"]
modes     = ["func"]
output_ns = [0.0, 0.55]

# East edge: register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_ingress_words_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max    = 9

# Four slice outlines in a row, each at most the slice's largest outline
# (139.05 x 222.48 um), three channels of at most 12 um and the south strip
# of 51.84 um
[[goal]]
figure = "die_area_um2"
max    = 162500
