# ============================================================================
# variant.mk  Settings of the 1.1 GHz speed grade of the 64-flow derivative
# ============================================================================

# The speed grade is the derivative (variants/f16) with its own patch on top:
# the register slices at the south pins, the west capture, the retimed units
# and the bench's latency figure. It builds in a folder of its own.
VARIANT_FOLDER      := f16g11
VARIANT_OWN_PATCHES := $(sort $(wildcard variants/f16g11/*.patch))
REPAIR_RTL_PATCH    := repairs/rtl_g11.patch
include variants/f16/variant.mk

# ----------------------------------------------------------------------------
# Clock and port budgets
# ----------------------------------------------------------------------------
# The functional period (0.909 ns) and the slice port budgets of the speed
# grade, read by every stage ahead of the constraints.
export SPEED_SDC := constraints/speed_g11.sdc
BENCH_PERIOD_NS  := 0.909

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# The registers of the south buffers are SLVT, and they leaked 0.39 of the
# top's 0.65 mW at SS, kept in their class as ends of the edge port cones.
# The slice port budgets keep 32.8 ps of least margin here, so the top's
# recovery may move the registers of its kept cones, but those that the edge
# inputs reach (runs/repairs_1_4.rst, section 9).
TOP_PORT_REGISTERS := 1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SLICE_LP_CONFIG := sab_slice_f16_g11
TOP_LP_CONFIG   := sab_top_f16_g11

# Every cell and file of the hand-off carries the suffix, and the name test
# plants the 1.0 GHz derivative's slice, the views it replaces.
PICTURE_SUFFIX := _f16_g11
HANDOFF_SUFFIX := _f16_g11
OTHER_SLICE    := sab_slice_f16

# The whole run also tests the bench's latency check and its pass rule.
VARIANT_SIGNOFF_STEPS += test-latency-stage test-bench-assertion
