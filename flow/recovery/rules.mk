# ============================================================================
# rules.mk  Leakage recovery of release 1.3 on the signed-off layouts
# ============================================================================

# The slice after its route and the top after the ECO of release 1.2 are the
# starts. Each recovery stage swaps cells to slower threshold classes of the
# same footprint in rounds (flow/recovery/power.tcl), and keeps every place,
# wire and register. The recovered slice's views are those that the top's
# recovery, the hand-off and the project's checks read.

RECOVERY_SCRIPTS := flow/recovery/power.tcl flow/recovery/recovery.tcl flow/recovery/parasitics.tcl

# Guard bands of the router's own timing (setup at SS, hold at FF, in ps) and
# the rounds' setup slack thresholds. The router's setup reads a few ps below
# sign-off's on these layouts, its hold a ps or two above, and the bands
# leave that on top of the release's bands of +15 and +5 ps.
# The clock tree step (flow/recovery/recovery.tcl) moves the slice's buffers
# that drive sinks one class slower, which adds about 5 ps to its register
# latency. The top's tree keeps its class: moved as well, it spent the
# egress port budget, and its higher levels took the top's hold under its
# band (runs/power_1_3.rst, section 4).
SLICE_CLOCK_TREES ?= 1
TOP_CLOCK_TREES   ?= 0
CLOCK_HEIGHT      := 0
SLICE_POWER_BANDS  ?= 18 8
SLICE_POWER_ROUNDS ?= 100 80 65 50 42 35 30 26 23
TOP_POWER_BANDS    ?= 20 8
TOP_POWER_ROUNDS   ?= 100 80 65 50 42 35 30 26 23
TOP_KEEP_EDGE_PORTS ?= 0
# With 1 the registers at the ends of the top's kept cones may change class
# (flow/recovery/power.tcl).
TOP_PORT_REGISTERS  ?= 0
# Slice input ports whose buffers take the SLVT class before the rounds
SLICE_FAST_INPUTS   ?=
# Slice register pins whose fanin cones keep their class
SLICE_KEEP_ENDPOINTS ?=

# The top's start, and the sign-off configurations of both recovered levels
TOP_RECOVERY_START ?= $(ECO)/final/sab_top
TOP_SIGNOFF_SYNTH  ?= $(ECO)/synth/sab_top.v
SLICE_LP_CONFIG    ?= sab_slice_lp
TOP_LP_CONFIG      ?= sab_top_lp

SLICE_LP_FINAL := $(addprefix $(SLICE_LP)/final/sab_slice.,def odb v gds)
TOP_LP_FINAL   := $(addprefix $(TOP_LP)/final/sab_top.,def odb v gds)

LP_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(LP_SLICE_VIEWS)/sab_slice_$(corner).lib) \
                 $(foreach corner,$(VIEW_CORNERS),$(LP_SLICE_VIEWS)/sab_slice_$(corner).latency)
LP_TOP_VIEW_FILES := $(LP_TOP_VIEWS)/sab_slice.lef \
                     $(foreach corner,$(VIEW_CORNERS),$(LP_TOP_VIEWS)/sab_slice_$(corner).lib) \
                     $(foreach corner,$(VIEW_CORNERS),$(LP_TOP_VIEWS)/sab_slice_$(corner).latency)
LP_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(LP_SLICE_VIEWS)/sab_slice_shift_$(corner).lib)

TOP_LP_LEFS := $(filter-out $(VIEWS)/sab_slice.lef,$(TOP_LEFS)) $(LP_TOP_VIEWS)/sab_slice.lef

.PHONY: lp-slice abstract-slice-lp lp-top signoff-slice-lp signoff-top-lp signoff-function-lp

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
lp-slice: $(SLICE_LP_FINAL)

$(SLICE_LP)/layout.stamp: $(SLICE)/final/sab_slice.def $(RECOVERY_SCRIPTS) $(FLOW_LIB) constraints/sab_slice.sdc $(SPEED_SDC) \
                          $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(SLICE_POWER_BANDS) / $(SLICE_POWER_ROUNDS) / $(SLICE_CLOCK_TREES) $(CLOCK_HEIGHT) $(LAYOUT_FLAGS)$(if $(SLICE_FAST_INPUTS), / fast inputs $(SLICE_FAST_INPUTS))$(if $(SLICE_KEEP_ENDPOINTS), / kept $(SLICE_KEEP_ENDPOINTS)))

$(SLICE_LP)/final/sab_slice.def: $(SLICE_LP)/layout.stamp
	@mkdir -p $(@D)
	POWER_LEVEL=sab_slice POWER_START=$(SLICE)/final/sab_slice.odb POWER_DIR=$(SLICE_LP) \
	POWER_BANDS='$(SLICE_POWER_BANDS)' POWER_ROUNDS='$(SLICE_POWER_ROUNDS)' \
	POWER_CLOCK_TREES=$(SLICE_CLOCK_TREES) POWER_CLOCK_HEIGHT=$(CLOCK_HEIGHT) POWER_FAST_INPUTS='$(SLICE_FAST_INPUTS)' POWER_KEEP_ENDPOINTS='$(SLICE_KEEP_ENDPOINTS)' \
	$(call run_layout,flow/recovery/power.tcl,$(SLICE_LP)/power.log)

$(filter-out %.def,$(SLICE_LP_FINAL)): $(SLICE_LP)/final/sab_slice.def

# Views of the recovered slice, one corner a session, from the SDC copy
# without driving cells, as for the slice of release 1.2
abstract-slice-lp: $(LP_VIEW_FILES) $(LP_SHIFT_VIEWS)

$(LP_SLICE_VIEWS)/sab_slice.sdc: constraints/sab_slice.sdc $(SPEED_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(SLICE_LP)/views.stamp: $(SLICE_LP)/final/sab_slice.def $(LP_SLICE_VIEWS)/sab_slice.sdc $(FLOW_LIB) \
                         flow/sab_slice/views.tcl FORCE
	$(call stamp,$(VIEW_CORNERS) $(SIGNOFF_MODE))

$(LP_SLICE_VIEWS)/sab_slice_%.lib: $(SLICE_LP)/views.stamp
	VIEW_CORNER=$* BUILD_DIR=$(SLICE_LP) \
	$(call run_layout,flow/sab_slice/views.tcl,$(LP_SLICE_VIEWS)/views_$*.log)

$(LP_SLICE_VIEWS)/sab_slice_%.latency: $(LP_SLICE_VIEWS)/sab_slice_%.lib
	@test -f $@

$(SLICE_LP)/shift_views.stamp: $(SLICE_LP)/final/sab_slice.def $(LP_SLICE_VIEWS)/sab_slice.sdc $(FLOW_LIB) \
                               flow/sab_slice/shift_views.tcl FORCE
	$(call stamp,$(VIEW_CORNERS) shift)

$(LP_SLICE_VIEWS)/sab_slice_shift_%.lib: $(SLICE_LP)/shift_views.stamp
	VIEW_CORNER=$* VIEW_DIR=$(LP_SLICE_VIEWS) SLICE_DB=$(SLICE_LP)/final/sab_slice.odb \
	$(call run_layout,flow/sab_slice/shift_views.tcl,$(LP_SLICE_VIEWS)/shift_views_$*.log)

# The top's copy: the timing views as they stand, and the abstract with its
# pin edge in detail, as the top of release 1.1 read them
$(TOP_LP)/views.stamp: $(LP_VIEW_FILES) flow/sab_top/abstract.tcl FORCE
	$(call stamp,$(VIEW_CORNERS))

$(LP_TOP_VIEWS)/sab_slice_%.lib: $(TOP_LP)/views.stamp
	@mkdir -p $(@D)
	cp $(LP_SLICE_VIEWS)/sab_slice_$*.lib $@

$(LP_TOP_VIEWS)/sab_slice_%.latency: $(TOP_LP)/views.stamp
	@mkdir -p $(@D)
	cp $(LP_SLICE_VIEWS)/sab_slice_$*.latency $@

$(LP_TOP_VIEWS)/sab_slice.lef: $(TOP_LP)/views.stamp
	@mkdir -p $(@D)
	ABSTRACT_DB=$(SLICE_LP)/final/sab_slice.odb ABSTRACT_OUT=$@ \
	$(call run_layout,flow/sab_top/abstract.tcl,$(LP_TOP_VIEWS)/abstract.log)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
lp-top: $(TOP_LP_FINAL)

# With TOP_SIGNOFF_EXTRACTION = 1 the top's recovery times its rounds on
# OpenROAD's extraction of its start (flow/recovery/extract.tcl), the engine
# that sign-off extracts with, in place of the router's own.
TOP_SIGNOFF_EXTRACTION ?= 0
TOP_LP_SPEF := $(if $(filter 1,$(TOP_SIGNOFF_EXTRACTION)),$(TOP_LP)/start/sab_top.spef)

# extract_spef DEF,LEFS,SPEF
define extract_spef
	EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit -threads 1 flow/recovery/extract.tcl > $(basename $(3))_spef.log 2>&1
endef

$(TOP_LP)/layout.stamp: $(TOP_RECOVERY_START).def $(LP_TOP_VIEW_FILES) $(RECOVERY_SCRIPTS) $(FLOW_LIB) \
                        flow/sab_top/report.tcl constraints/sab_top.sdc $(SPEED_SDC) $(LAYOUT_HOOKS) \
                        $(if $(TOP_LP_SPEF),flow/recovery/extract.tcl) FORCE
	$(call stamp,$(TOP_POWER_BANDS) / $(TOP_POWER_ROUNDS) / $(TOP_CLOCK_TREES) $(CLOCK_HEIGHT) $(LAYOUT_FLAGS)$(if $(filter 1,$(TOP_KEEP_EDGE_PORTS)), / edge ports kept)$(if $(filter 1,$(TOP_PORT_REGISTERS)), / port registers free)$(if $(TOP_LP_SPEF), / OpenROAD extraction))

# The SPEF is written again only with the stage, since it carries its date.
$(TOP_LP)/start/sab_top.spef: $(TOP_LP)/layout.stamp
	@mkdir -p $(@D)
	$(call extract_spef,$(TOP_RECOVERY_START).def,$(TOP_LP_LEFS),$@)

$(TOP_LP)/final/sab_top.def: $(TOP_LP)/layout.stamp $(TOP_LP_SPEF)
	@mkdir -p $(@D)
	$(if $(TOP_LP_SPEF),POWER_SPEF=$(TOP_LP_SPEF)) \
	POWER_LEVEL=sab_top POWER_START=$(TOP_RECOVERY_START).odb POWER_DIR=$(TOP_LP) POWER_VIEWS=$(LP_TOP_VIEWS) \
	POWER_BANDS='$(TOP_POWER_BANDS)' POWER_ROUNDS='$(TOP_POWER_ROUNDS)' \
	POWER_CLOCK_TREES=$(TOP_CLOCK_TREES) POWER_CLOCK_HEIGHT=$(CLOCK_HEIGHT) POWER_KEEP_EDGE_PORTS=$(TOP_KEEP_EDGE_PORTS) \
	POWER_PORT_REGISTERS=$(TOP_PORT_REGISTERS) \
	$(call run_layout,flow/recovery/power.tcl,$(TOP_LP)/power.log)

$(TOP_LP)/final/sab_top.odb $(TOP_LP)/final/sab_top.v: $(TOP_LP)/final/sab_top.def

# The recovered slice's GDS is merged, hashed here like the slice's GDS in
# the stages above.
$(TOP_LP)/gds.stamp: $(TOP_LP)/final/sab_top.def $(SLICE_LP)/final/sab_slice.gds flow/sab_top/merge_gds.py FORCE
	$(call stamp,$(TOP_LP_LEFS) $(CELL_GDS))

$(TOP_LP)/final/sab_top.gds: $(TOP_LP)/gds.stamp
	klayout -b -r flow/sab_top/merge_gds.py -rd top=sab_top -rd def=$(TOP_LP)/final/sab_top.def \
	    -rd lefs="$(TOP_LP_LEFS)" -rd blocks="$(SLICE_LP)/final/sab_slice.gds" -rd cells="$(CELL_GDS)" \
	    -rd empty='fakeram.*' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > $(TOP_LP)/final/gds.log 2>&1

$(TOP_LP)/final/sab_top.png: $(TOP_LP)/final/sab_top.def scripts/picture.tcl
	DEF=$< IMAGE=$@ LEFS="$(TOP_LP_LEFS)" \
	$(call run_picture,scripts/picture.tcl,$(@D)/picture.log)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The top's configuration reads the recovered slice's run for its power and
# its level check, so the slice runs first.
signoff-slice-lp: $(SLICE_LP_FINAL) $(SLICE)/synth/sab_slice.v
	$(WHOLE_SIGNOFF) signoff/$(SLICE_LP_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(SLICE_LP_CONFIG)

signoff-top-lp: $(TOP_LP_FINAL) $(TOP_SIGNOFF_SYNTH)
	$(WHOLE_SIGNOFF) signoff/$(TOP_LP_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(TOP_LP_CONFIG)

# Lock and design of both configurations, for CI
signoff-function-lp: eco-source
	signoff run signoff/sab_slice_lp.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function-sab_slice_lp
	signoff run signoff/sab_top_lp.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function-sab_top_lp
