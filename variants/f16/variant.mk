# ============================================================================
# variant.mk  Settings of the 64-flow derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Build folder and sources
# ----------------------------------------------------------------------------
# The derivative is built from a copy of the RTL, model and bench with the
# far-past patches of release 1.2 and its own: FLOWS = 16 and the bench's
# directed runs. The second copy runs that bench on the 48-flow function.
# A product built on the derivative (the speed grade) names its own folder
# and adds its patches after these.
VARIANT_FOLDER ?= f16
BUILD := $(BUILD)/$(VARIANT_FOLDER)

# The repairs of the flow table, the ingress and the write side, and the
# bench's tests of them, follow every other patch. A product whose own
# patches change those files names its own RTL repair.
REPAIR_RTL_PATCH ?= repairs/rtl.patch
REPAIR_PATCHES   := repairs/model.patch repairs/bench.patch $(REPAIR_RTL_PATCH)

VARIANT_SOURCE     := $(BUILD)/source
VARIANT_SOURCE_12  := $(BUILD)/source_12
VARIANT_PATCHES    := $(filter-out $(VARIANT_SKIP_PATCHES),$(sort $(wildcard eco/*.patch)) \
                      $(sort $(wildcard variants/f16/*.patch)) $(VARIANT_OWN_PATCHES)) $(REPAIR_PATCHES)
VARIANT_PATCHES_12 := $(filter-out variants/f16/flows.patch,$(VARIANT_PATCHES))

SLICE_RTL       := $(patsubst rtl/%,$(VARIANT_SOURCE)/rtl/%,$(SLICE_RTL))
TOP_RTL         := $(patsubst rtl/%,$(VARIANT_SOURCE)/rtl/%,$(TOP_RTL))
FUNCTION_SOURCE := $(VARIANT_SOURCE)

# ----------------------------------------------------------------------------
# Recovery and sign-off
# ----------------------------------------------------------------------------
# The top is synthesized from the copy, so no functional ECO follows its
# route, and the recovery starts from its final layout.
TOP_RECOVERY_START = $(TOP)/final/sab_top
TOP_SIGNOFF_SYNTH  = $(TOP)/synth/sab_top.v
SLICE_LP_CONFIG   := sab_slice_f16
TOP_LP_CONFIG     := sab_top_f16

# Release 2.0 holds idle power to 12% of full load at both corners.
IDLE_POWER_LIMITS := TT 12.0 SS 12.0

# Pictures
PICTURE_SUFFIX := _f16

# The whole run adds the bench outside sign-off: every run in the four-state
# simulator at 16 and 12 flows, the compiled model at 12 flows, and the two
# copies on which the far-past runs must fail.
VARIANT_SIGNOFF_STEPS := bench-fourstate bench-fourstate-12 bench-compiled-12 test-far-past-mutant \
                         test-far-past-source check-dropin

# ----------------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------------
# Every signal pin of both levels stands where release 2.0 has it
# (scripts/dropin_f16.json, read from its final layouts), so that the
# repaired layouts and the speed grade replace it in the chip.
PIN_REFERENCE ?= scripts/dropin_f16.json

# The top's session reads the edge budgets from its own flops' mean clock
# arrival, about 50 ps earlier than flat timing's reference in this design,
# so the recovery leaves the cones behind the edge ports in their class.
TOP_KEEP_EDGE_PORTS := 1

# The slice's clock tree keeps its class. One class slower, its registers
# came about 6 ps later against the top's, which took the slice's egress
# budgets below their 10 ps guard, and with the top's tree moved as well
# 8.4 ps were left.
SLICE_CLOCK_TREES := 0

# In flat timing the gates with two inputs on one signal take the joint
# switching of those inputs, which reads u_slice0's write-side paths about
# 4 ps below the other slices' on these layouts, so the slice's recovery
# keeps setup 21 ps in its own timing. Its worst path at sign-off runs from
# out_tready through the pin's input buffer, which takes the SLVT class of
# its cell first (runs/repairs_1_4.rst, section 10).
SLICE_POWER_BANDS  := 21 8
SLICE_POWER_ROUNDS := 100 80 65 50 42 35 30 26 23 20 18
SLICE_FAST_INPUTS  := out_tready

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Every cell and file of the derivative's hand-off carries this suffix, so
# that a chip cannot mix its views with the 48-flow design's.
HANDOFF_SUFFIX := _f16
