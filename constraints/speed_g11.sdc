# ============================================================================
# speed_g11.sdc  Functional period of the 1.1 GHz speed grade
# ============================================================================

# Read ahead of sab_slice.sdc or sab_top.sdc; the period is in ps. Mode shift
# keeps 10 ns.
set ::CORE_PERIOD 909
