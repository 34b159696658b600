# ============================================================================
# speed_g11.sdc  Period and slice port budgets of the 1.1 GHz speed grade
# ============================================================================

# Read ahead of sab_slice.sdc or sab_top.sdc. Times in ps. Mode shift keeps
# its 10 ns period.
set ::CORE_PERIOD 909

# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------
# The top's register slice below each slice sends out_tready from a register
# and takes the egress word into its entries, so both budgets move from the
# live pin paths (650 ps each) to short top paths. The registered ready
# reaches the slice well after its mean at FF, so its minimum stays 0.
set ::SPEED_BUDGET(out_tready)     400
set ::SPEED_BUDGET(out_tready_min) 0
set ::SPEED_BUDGET(egress)         500

# The register bus under each slice reaches the slice through the strip's
# weakest cells: its address registers drive the slice's inputs with up to
# 353 ps and its read result takes reg_ready with up to 489 ps, while the
# slice keeps over 470 and 600 ps of room on those pins.
set ::SPEED_BUDGET(register_inputs) 380
set ::SPEED_BUDGET(status)          510
