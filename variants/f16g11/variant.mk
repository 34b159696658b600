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
# Parasitics of the top's ECO and recovery
# ----------------------------------------------------------------------------
# The router's extraction and sign-off's read the top's long wires up to 8%
# apart in capacitance, either way, and the recovery's rounds on the router's
# alone took the steering unit's wires to the port registers under the
# +15 ps band as sign-off reads them. The top's recovery holds its bands on
# OpenROAD's extraction as well. Sign-off's extraction also reads the west
# capture registers' hold about 5 ps lower, so the ECO pads the west inputs
# for 6 ps more, and flat timing reads out3_tvalid's hold 15 ps lower than
# the top's session, so the egress outputs take 16 ps more
# (runs/repairs_1_4.rst, section 10).
TOP_SIGNOFF_EXTRACTION := 1
TOP_ECO_EDGE_HOLD      := 6 16

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# The registers of the south buffers are SLVT, and they leaked 0.39 of the
# top's 0.65 mW at SS, kept in their class as ends of the edge port cones.
# The slice port budgets leave room on the top's side, so the top's recovery
# may move the registers of its kept cones, but those that the edge inputs
# reach (runs/repairs_1_4.rst, section 9).
TOP_PORT_REGISTERS := 1

# In flat timing the gates with several inputs on one signal take the joint
# switching of those inputs, which reads u_slice2's scheduler paths to
# picked_size 12 ps below the other slices' on these layouts, where the
# slice's own timing shows none of it. The slice's recovery keeps setup
# 24 ps in its own timing and leaves the fanin of picked_size in its class
# (runs/repairs_1_4.rst, section 10).
SLICE_POWER_BANDS    := 24 8
SLICE_FAST_INPUTS    :=
SLICE_KEEP_ENDPOINTS := u_scheduler.picked_size*/D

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
