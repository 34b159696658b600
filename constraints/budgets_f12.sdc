# ============================================================================
# budgets_f12.sdc  Slice port budgets of the 48-flow design
# ============================================================================

# Read ahead of sab_slice.sdc or sab_top.sdc. Times in ps.

# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------
# The clock-tree step of the recovery moves the slice's registers about 5 ps
# later against the top's, which the top's side of the egress paths pays:
# with 650 ps it kept 9.6 ps on out_tkeep, under the 10 ps guard band. At
# sign-off the slice keeps 42 ps on out_tdata and 80 ps or more on the other
# egress outputs, so 10 ps of the period move to the top's side
# (doc/budgets.rst, section 11).
set ::SPEED_BUDGET(egress) 660
