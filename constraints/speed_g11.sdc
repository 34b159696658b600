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
# live pin paths (650 ps each) to short top paths.
set ::SPEED_BUDGET(out_tready) 400
set ::SPEED_BUDGET(egress)     500
