# ============================================================================
# sab_slice_f16_g11.limits.toml  Slice partition limits of the 1.1 GHz
#                                speed grade, 64 flows, from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 48000                   # twice the planned 24,000 cells of a 16-flow slice

[limits]
ir_drop_pct = 1.2               # slice share of the 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909             # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 1.6:1 rectangle at 54% starting utilization: about 137.7 x 220.3 um
# (30,300 um2) from the estimated cell area at 16 flows; the window lets the
# synthesized cell area move by about 10% and keeps the width on its step
[[goal]]
figure = "die_area_um2"
min    = 29500
max    = 31200
