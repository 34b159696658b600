# ============================================================================
# sab_slice.limits.toml  Slice partition limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 48000                   # twice the planned 24,000 cells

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
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 1.6:1 rectangle at 54% starting utilization: 135.0 x 216.0 um, one width
# step of the row grid either way
[[goal]]
figure = "die_area_um2"
min    = 28500
max    = 29800
