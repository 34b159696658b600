# ============================================================================
# variant.mk  Settings of the 64-flow derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Build folder and sources
# ----------------------------------------------------------------------------
# The derivative is built from a copy of the RTL, model and bench with the
# far-past patches of release 1.2 and its own: FLOWS = 16 and the bench's
# directed runs. The second copy runs that bench on the 48-flow function.
BUILD := $(BUILD)/f16

VARIANT_SOURCE     := $(BUILD)/source
VARIANT_SOURCE_12  := $(BUILD)/source_12
VARIANT_PATCHES    := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard variants/f16/*.patch))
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
