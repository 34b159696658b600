# ============================================================================
# variant.mk  Settings of the 48-flow design built from its patched copy
# ============================================================================

# The 48-flow design (FLOWS = 12) is built from synthesis like the 64-flow
# derivative, from the same patches without the flow count. Its sign-off
# configurations read the 48-flow limits, and its hand-off keeps the names
# of releases 1.0 to 1.3.
VARIANT_FOLDER       := f12
VARIANT_SKIP_PATCHES := variants/f16/flows.patch
PIN_REFERENCE        := scripts/dropin_f12.json
include variants/f16/variant.mk

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The egress outputs give the top's side 660 ps of the period, read by every
# stage ahead of the constraints.
export SPEED_SDC := constraints/budgets_f12.sdc

# ----------------------------------------------------------------------------
# Top ECO
# ----------------------------------------------------------------------------
# Sign-off's extraction reads the west capture registers' hold a few ps
# lower than the ECO's session (time_base[3] to u_timestamp.time_west[3] at
# +4.3 ps at FF), so the ECO pads the west inputs for 6 ps more
# (runs/repairs_1_4.rst, section 10).
TOP_ECO_EDGE_HOLD := 6 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SLICE_LP_CONFIG := sab_slice_f12
TOP_LP_CONFIG   := sab_top_f12
PICTURE_SUFFIX  :=
HANDOFF_SUFFIX  :=

# The copy already holds 12 flows, so the bench outside sign-off runs once.
VARIANT_SIGNOFF_STEPS := bench-fourstate test-far-past-mutant test-far-past-source check-dropin

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# Both levels move the buffers of their trees that drive registers one class
# slower, as the slice did in release 1.3, which brings the slices'
# registers about 5 ps later against the top's; the egress outputs' budget
# leaves the top's side room for it (constraints/budgets_f12.sdc). The top's
# whole tree moved would take reg_rdata under its minimum budget
# (runs/repairs_1_4.rst, section 4).
SLICE_CLOCK_TREES := 1
TOP_CLOCK_TREES   := 1

# In flat timing the gates with two inputs on one signal take the joint
# switching of those inputs, which reads u_slice1's flow-context paths about
# 4 ps below the other slices' on these layouts, so the slice's recovery
# keeps setup 21 ps in its own timing (runs/repairs_1_4.rst, section 10).
SLICE_POWER_BANDS := 21 8
SLICE_FAST_INPUTS :=
