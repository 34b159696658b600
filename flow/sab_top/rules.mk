# ============================================================================
# rules.mk  Top level views, layout stages and sign-off run
# ============================================================================

VIEWS        := $(TOP)/views
VIEW_CORNERS := SS TT FF
SLICE_VIEWS  := $(VIEWS)/sab_slice.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sab_slice_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sab_slice_$(corner).latency)
TOP_SETUP    := flow/sab_top/setup.tcl flow/sab_top/report.tcl $(FLOW_LIB) constraints/sab_top.sdc $(SPEED_SDC) $(LAYOUT_HOOKS)

# The ECO of release 1.2 and its patched copy of the sources
ECO          := $(BUILD)/sab_top_eco
ECO_SOURCE   := $(ECO)/source
ECO_FINAL    := $(addprefix $(ECO)/final/sab_top.,def odb v gds)

# The routed slice's views are the default. CI's early check takes those of
# the placed slice (SLICE_VIEW_STAGE=place), and views of the slice's clock
# tree (SLICE_VIEW_STAGE=clock) let the top start early, but only views taken
# behind the slice's own tree carry the insertion that the top's tree
# balances against.
SLICE_VIEW_STAGE ?= final

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(VIEWS)/sab_slice.lef

.PHONY: views-slice floorplan-top place-top clock-top route-top eco-top final-top signoff-top \
        check-top test-channels

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
views-slice: $(SLICE_VIEWS)

ifeq ($(SLICE_VIEW_STAGE),final)

# The routed slice's timing views are copied as they stand. They are no
# prerequisites here, so that a top run never starts a slice rebuild, and
# abstract-slice makes them. The abstract is written here from the routed
# slice, with its pin edge in detail.
SLICE_VIEW_FILES := $(SLICE)/final/sab_slice.odb \
                    $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEW_DIR)/sab_slice_$(corner).lib) \
                    $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEW_DIR)/sab_slice_$(corner).latency)

$(TOP)/views.stamp: flow/sab_top/abstract.tcl FORCE
	@for view in $(SLICE_VIEW_FILES); do \
	    test -f $$view || { echo "$$view is missing, run make abstract-slice"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ sha256sum $(SLICE_VIEW_FILES) flow/sab_top/abstract.tcl; echo '$(VIEW_CORNERS) final'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEWS)/sab_slice_%.lib: $(TOP)/views.stamp
	@mkdir -p $(@D)
	cp $(SLICE_VIEW_DIR)/sab_slice_$*.lib $@

$(VIEWS)/sab_slice_%.latency: $(TOP)/views.stamp
	@mkdir -p $(@D)
	cp $(SLICE_VIEW_DIR)/sab_slice_$*.latency $@

$(VIEWS)/sab_slice.lef: $(TOP)/views.stamp
	@mkdir -p $(@D)
	ABSTRACT_DB=$(SLICE)/final/sab_slice.odb ABSTRACT_OUT=$(VIEWS)/sab_slice.lef \
	$(call run_layout,flow/sab_top/abstract.tcl,$(VIEWS)/abstract.log)

else

# The views are timed without the slice's input driver. The model would
# otherwise count that buffer into every arc, on top of the top's own
# drivers.
$(VIEWS)/sab_slice.sdc: constraints/sab_slice.sdc $(SPEED_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TOP)/views.stamp: $(SLICE)/$(SLICE_VIEW_STAGE)/sab_slice.def $(VIEWS)/sab_slice.sdc flow/sab_top/views.tcl FORCE
	$(call stamp,$(VIEW_CORNERS) $(SLICE_VIEW_STAGE) $(SIGNOFF_MODE) $(LAYOUT_FLAGS))

# One corner a session, the abstract with the slow one
$(VIEWS)/sab_slice_%.lib: $(TOP)/views.stamp
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	SLICE_DB=$(SLICE)/$(SLICE_VIEW_STAGE)/sab_slice.odb \
	$(call run_layout,flow/sab_top/views.tcl,$(VIEWS)/views_$*.log)

$(VIEWS)/sab_slice.lef: $(VIEWS)/sab_slice_SS.lib

$(VIEWS)/sab_slice_%.latency: $(VIEWS)/sab_slice_%.lib
	@test -f $@

endif

# The tree builder balances the top's flops to a block's clock tree path,
# which the slice model gives as its latest register. The clock stage reads
# a copy that gives the mean register latency instead, the reference of
# every port budget.
$(VIEWS)/sab_slice_SS.tree.lib: $(VIEWS)/sab_slice_SS.lib $(VIEWS)/sab_slice_SS.latency flow/sab_top/tree_view.py
	$(PYTHON) flow/sab_top/tree_view.py $< $(word 2,$^) $@

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
floorplan-top: $(TOP)/floorplan/sab_top.odb
place-top: $(TOP)/place/sab_top.def $(TOP)/place/sab_top.png
clock-top: $(TOP)/clock/sab_top.def

$(TOP)/floorplan.stamp: $(TOP)/synth/sab_top.v $(SLICE_VIEWS) $(TOP_SETUP) flow/sab_top/floorplan.tcl $(TOP_PIN_PLAN) FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/floorplan/sab_top.odb: $(TOP)/floorplan.stamp
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth/sab_top.v PIN_PLAN=$(TOP_PIN_PLAN) \
	$(call run_layout,flow/sab_top/floorplan.tcl,$(@D)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/floorplan.stamp $(TOP_SETUP) flow/sab_top/place.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/place/sab_top.def: $(TOP)/place.stamp $(TOP)/floorplan/sab_top.odb
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) \
	$(call run_layout,flow/sab_top/place.tcl,$(@D)/place.log)

$(TOP)/place/sab_top.png: $(TOP)/place/sab_top.def scripts/picture.tcl
	DEF=$< IMAGE=$@ LEFS="$(TOP_LEFS)" \
	$(call run_picture,scripts/picture.tcl,$(@D)/picture.log)

$(TOP)/clock.stamp: $(TOP)/place.stamp $(TOP_SETUP) flow/sab_top/clock.tcl $(VIEWS)/sab_slice_SS.tree.lib FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/clock/sab_top.def: $(TOP)/clock.stamp $(TOP)/place/sab_top.def
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) \
	$(call run_layout,flow/sab_top/clock.tcl,$(@D)/clock.log)

route-top: $(TOP)/route/sab_top.def

$(TOP)/route.stamp: $(TOP)/clock.stamp $(TOP_SETUP) flow/sab_top/route.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/route/sab_top.def: $(TOP)/route.stamp $(TOP)/clock/sab_top.def
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) \
	$(call run_layout,flow/sab_top/route.tcl,$(@D)/route.log)

eco-top: $(TOP)/eco/sab_top.def

# With TOP_ECO_EDGE_HOLD (ps, west inputs and egress outputs) the ECO pads
# the hold paths of those ports for a minimum port delay that much under
# their budget (flow/sab_top/eco.tcl).
TOP_ECO_EDGE_HOLD ?= 0 0

$(TOP)/eco.stamp: $(TOP)/route.stamp $(TOP_SETUP) flow/sab_top/eco.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS)$(if $(filter-out 0,$(TOP_ECO_EDGE_HOLD)), / edge hold $(TOP_ECO_EDGE_HOLD)))

$(TOP)/eco/sab_top.def: $(TOP)/eco.stamp $(TOP)/route/sab_top.def
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) ECO_EDGE_HOLD='$(TOP_ECO_EDGE_HOLD)' \
	$(call run_layout,flow/sab_top/eco.tcl,$(@D)/eco.log)

TOP_FINAL := $(addprefix $(TOP)/final/sab_top.,def odb v gds)
final-top: $(TOP_FINAL) $(TOP)/final/sab_top.png

$(TOP)/final.stamp: $(TOP)/eco.stamp $(TOP_SETUP) flow/sab_top/final.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/final/sab_top.def: $(TOP)/final.stamp $(TOP)/eco/sab_top.def
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) \
	$(call run_layout,flow/sab_top/final.tcl,$(@D)/final.log)

$(TOP)/final/sab_top.odb $(TOP)/final/sab_top.v: $(TOP)/final/sab_top.def

$(TOP)/final/sab_top.png: $(TOP)/final/sab_top.def scripts/picture.tcl
	DEF=$< IMAGE=$@ LEFS="$(TOP_LEFS)" \
	$(call run_picture,scripts/picture.tcl,$(@D)/picture.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed slice's GDS is merged as it stands, like its views, so it is
# hashed here and not made a prerequisite.
SLICE_GDS := $(SLICE)/final/sab_slice.gds
CELL_GDS  := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TOP)/gds.stamp: $(TOP)/final/sab_top.def flow/sab_top/merge_gds.py FORCE
	@test -f $(SLICE_GDS) || { echo "$(SLICE_GDS) is missing, run make final-slice"; exit 1; }
	@{ sha256sum $(filter-out FORCE,$^) $(SLICE_GDS); echo '$(TOP_LEFS) $(CELL_GDS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TOP)/final/sab_top.gds: $(TOP)/gds.stamp
	klayout -b -r flow/sab_top/merge_gds.py -rd top=sab_top -rd def=$(TOP)/final/sab_top.def \
	    -rd lefs="$(TOP_LEFS)" -rd blocks="$(SLICE_GDS)" -rd cells="$(CELL_GDS)" \
	    -rd empty='fakeram.*' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > $(TOP)/final/gds.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run needs most of the memory, so it never runs beside another.
signoff-top: $(TOP_FINAL)
	$(WHOLE_SIGNOFF) signoff/sab_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sab_top

# The top after its ECO, on the patched copy and its synthesis
signoff-top-eco: $(ECO_FINAL) $(ECO)/synth/sab_top.v
	$(WHOLE_SIGNOFF) signoff/sab_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sab_top_eco

# Lock, design and bench of the ECO's configuration, for CI
signoff-function-eco: eco-source
	signoff run signoff/sab_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function-sab_top_eco

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
CHANNEL_CHECK = $(PYTHON) scripts/check_channels.py

check-top: $(TOP)/place/sab_top.def
	@$(CHANNEL_CHECK) --def $< $(addprefix --lef ,$(TOP_LEFS)) > $(TOP)/place/channel_check.txt; \
	status=$$?; cat $(TOP)/place/channel_check.txt; exit $$status

# The channel check must reject a row with a wide channel.
test-channels:
	@if $(CHANNEL_CHECK) --def tests/cases/sab_top_wide_channel.def \
	        --lef tests/cases/sab_top_wide_channel.lef > /dev/null; then \
	    echo "channel check passed a faulty slice row"; exit 1; \
	else \
	    echo "channel check rejects tests/cases/sab_top_wide_channel.def"; \
	fi

test-checks: test-channels

# ----------------------------------------------------------------------------
# Slice views of mode shift
# ----------------------------------------------------------------------------
# The shift views stand beside the functional ones under names of their own,
# so the views that the top layout hashes never change for them. Like those,
# they are taken from the routed slice as it stands, which is hashed here and
# not made a prerequisite.
SLICE_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEW_DIR)/sab_slice_shift_$(corner).lib)

$(SLICE)/shift_views.stamp: $(SLICE_VIEW_DIR)/sab_slice.sdc $(FLOW_LIB) flow/sab_slice/shift_views.tcl FORCE
	@test -f $(SLICE)/final/sab_slice.odb || { echo "$(SLICE)/final/sab_slice.odb is missing, run make final-slice"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(SLICE)/final/sab_slice.odb $(filter-out FORCE,$^); echo '$(VIEW_CORNERS) shift'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SLICE_VIEW_DIR)/sab_slice_shift_%.lib: $(SLICE)/shift_views.stamp
	VIEW_CORNER=$* VIEW_DIR=$(SLICE_VIEW_DIR) SLICE_DB=$(SLICE)/final/sab_slice.odb \
	$(call run_layout,flow/sab_slice/shift_views.tcl,$(SLICE_VIEW_DIR)/shift_views_$*.log)

shift-views-slice: $(SLICE_SHIFT_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, timing views at SS, TT and FF in modes func and shift,
# netlists, parasitics and the constraint set of both levels, in one folder
# for chip integration. Both levels are the recovered ones of release 1.3.
HANDOFF := $(BUILD)/handoff

# Names in the hand-off
# A derivative's views carry its suffix in every cell and file name, so that
# a chip cannot mix them with the 48-flow design's. The top's timing views
# are written under these names. The other views come from stages that the
# layout reads as well, so their copies are renamed in one step
# (flow/sab_top/handoff_names.py), which only the derivative runs.
HANDOFF_SUFFIX ?=
HANDOFF_TOP    := sab_top$(HANDOFF_SUFFIX)
HANDOFF_SLICE  := sab_slice$(HANDOFF_SUFFIX)

handoff: $(addprefix $(TOP_LP)/final/sab_top.,def odb v gds) $(SLICE_LP)/final/sab_slice.gds abstract-slice-lp \
         $(LP_TOP_VIEWS)/sab_slice.lef
	@mkdir -p $(HANDOFF)
	cp $(TOP_LP)/final/sab_top.gds $(HANDOFF)/$(HANDOFF_TOP).gds
	cp $(TOP_LP)/final/sab_top.v $(HANDOFF)/$(HANDOFF_TOP).v
	cp $(SLICE_LP)/final/sab_slice.gds $(HANDOFF)/$(HANDOFF_SLICE).gds
	cp $(SLICE_LP)/final/sab_slice.v $(HANDOFF)/$(HANDOFF_SLICE).v
	cp $(LP_TOP_VIEWS)/sab_slice.lef $(HANDOFF)/$(HANDOFF_SLICE).lef
	cp $(LP_SLICE_VIEWS)/sab_slice.spef $(HANDOFF)/$(HANDOFF_SLICE).spef
	for view in $(notdir $(wildcard $(LP_SLICE_VIEWS)/sab_slice_*.lib)); do \
	    cp $(LP_SLICE_VIEWS)/$$view $(HANDOFF)/$(HANDOFF_SLICE)$${view#sab_slice} || exit 1; \
	done
	cat $(SPEED_SDC) constraints/sab_top.sdc constraints/sab_flat.sdc > $(HANDOFF)/$(HANDOFF_TOP).sdc
	cat $(SPEED_SDC) constraints/sab_slice.sdc > $(HANDOFF)/$(HANDOFF_SLICE).sdc
	cat $(SPEED_SDC) constraints/sab_top.sdc | sed '/^set_driving_cell/d' > $(HANDOFF)/$(HANDOFF_TOP).view.sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=func VIEW_CORNER=$$corner VIEW_DIR=$(LP_TOP_VIEWS) HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(HANDOFF_TOP) \
	    TOP_DB=$(TOP_LP)/final/sab_top.odb SDC_COPY=$(HANDOFF)/$(HANDOFF_TOP).view.sdc \
	    SLICE_LIBERTY=$(LP_TOP_VIEWS)/sab_slice_$$corner.lib \
	    $(call run_layout,flow/sab_top/handoff.tcl,$(HANDOFF)/handoff_$$corner.log) || exit 1; \
	    VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(LP_TOP_VIEWS) HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(HANDOFF_TOP) \
	    TOP_DB=$(TOP_LP)/final/sab_top.odb SDC_COPY=$(HANDOFF)/$(HANDOFF_TOP).view.sdc \
	    SLICE_LIBERTY=$(LP_SLICE_VIEWS)/sab_slice_shift_$$corner.lib \
	    $(call run_layout,flow/sab_top/handoff.tcl,$(HANDOFF)/handoff_shift_$$corner.log) || exit 1; \
	done
	ABSTRACT_DB=$(TOP_LP)/final/sab_top.odb ABSTRACT_OUT=$(HANDOFF)/$(HANDOFF_TOP).lef \
	ABSTRACT_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(LP_TOP_VIEWS)/sab_slice.lef" \
	$(call run_layout,flow/sab_top/abstract.tcl,$(HANDOFF)/abstract.log)
ifneq ($(HANDOFF_SUFFIX),)
	klayout -b -r flow/sab_top/handoff_names.py -rd folder=$(HANDOFF) -rd suffix=$(HANDOFF_SUFFIX) \
	    > $(HANDOFF)/names.log 2>&1 || { cat $(HANDOFF)/names.log; exit 1; }
	@cat $(HANDOFF)/names.log
endif

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------
# The hand-off views of each level in a wrapper and its final layout, both
# timed with the level's constraints at each corner, in modes func and shift.
# Setup is compared at SS and TT, hold at TT and FF. A run is a level and a
# mode. The inputs are read as they stand, so the check never starts a layout
# run.
READBACK_DIR       ?= $(BUILD)/handoff_check
READBACK_TOLERANCE ?= 5
READBACK_CORNERS   ?= SS TT FF
READBACK_RUNS      ?= sab_top:func sab_top:shift sab_slice:func sab_slice:shift
READBACK_VIEWS     := .v .lef .sdc $(foreach corner,$(READBACK_CORNERS),_$(corner).lib _shift_$(corner).lib)
READBACK_INPUTS    := $(addprefix $(HANDOFF)/$(HANDOFF_TOP),$(READBACK_VIEWS)) \
                      $(addprefix $(HANDOFF)/$(HANDOFF_SLICE),$(READBACK_VIEWS)) \
                      $(TOP_LP)/final/sab_top.odb $(SLICE_LP)/final/sab_slice.odb $(LP_TOP_VIEWS)/sab_slice.lef \
                      $(foreach corner,$(READBACK_CORNERS),$(LP_TOP_VIEWS)/sab_slice_$(corner).lib \
                        $(LP_SLICE_VIEWS)/sab_slice_shift_$(corner).lib)

# readback_command DIR,ENVIRONMENT,RUNS
# Passes only on a compare that ends with a PASS line, so a missing input,
# a failed session or a missing report fails.
readback_command = ( mkdir -p $(1) && rm -f $(1)/*.txt && \
    for file in $(READBACK_INPUTS); do \
        test -s $$file || { echo "FAIL: hand-off read-back: no $$file"; exit 1; }; \
    done && \
    for run in $(3); do \
        level=$${run%:*}; mode=$${run\#*:}; \
        for corner in $(READBACK_CORNERS); do \
            for step in view layout; do \
                log=$(1)/$${level}_$${mode}_$${step}_$$corner.log; \
                $(2) READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_STEP=$$step READBACK_CORNER=$$corner \
                READBACK_DIR=$(1) HANDOFF_DIR=$(HANDOFF) HANDOFF_SUFFIX=$(HANDOFF_SUFFIX) READBACK_VIEW_DIR=$(LP_TOP_VIEWS) \
                READBACK_SLICE_VIEW_DIR=$(LP_SLICE_VIEWS) READBACK_TOP_DB=$(TOP_LP)/final/sab_top.odb \
                READBACK_SLICE_DB=$(SLICE_LP)/final/sab_slice.odb \
                $(call run_layout,scripts/handoff_readback.tcl,$$log) || \
                { echo "FAIL: hand-off read-back: $$level $$mode $$step at $$corner, see $$log"; exit 1; }; \
            done; \
        done; \
    done && \
    READBACK_STEP=compare READBACK_DIR=$(1) READBACK_TOLERANCE=$(READBACK_TOLERANCE) READBACK_RUNS='$(3)' \
    READBACK_CORNERS='$(READBACK_CORNERS)' \
    READBACK_REPORT=$(1)/readback.txt $(call run_layout,scripts/handoff_readback.tcl,$(1)/compare.log); \
    status=$$?; \
    if [ -s $(1)/readback.txt ]; then cat $(1)/readback.txt; else echo "FAIL: hand-off read-back wrote no report"; fi; \
    [ $$status -eq 0 ] && grep -q '^PASS' $(1)/readback.txt )

check-handoff:
	@$(call readback_command,$(READBACK_DIR),,$(READBACK_RUNS))

# Each run must fail at the pin whose tables a view copy scales: a data
# output and the core reset of the top, a scan output of the top in shift,
# an egress output and the core reset of the slice, and a scan output of the
# slice in shift. The resets' checks are scaled by 10 %, because 5 % of the
# slice's reset hold check is about the tolerance.
test-handoff:
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,handoff,$(call readback_command,$(READBACK_DIR)/test,READBACK_SCALE='out0_tvalid 1.05',sab_top:func),off the layout at out0_tvalid,a view with out0_tvalid 5 % slow)
	$(call expect_failure,handoff_reset,$(call readback_command,$(READBACK_DIR)/test_reset,READBACK_SCALE='core_rst_n 1.10',sab_top:func),off the layout at core_rst_n,a view with the core_rst_n checks 10 % longer)
	$(call expect_failure,handoff_shift,$(call readback_command,$(READBACK_DIR)/test_shift,READBACK_SCALE='scan_out[3] 1.05',sab_top:shift),off the layout at scan_out\[3\],a shift view with scan_out[3] 5 % slow)
	$(call expect_failure,handoff_slice,$(call readback_command,$(READBACK_DIR)/test_slice,READBACK_SCALE='out_tvalid 1.05',sab_slice:func),off the layout at out_tvalid,a slice view with out_tvalid 5 % slow)
	$(call expect_failure,handoff_slice_reset,$(call readback_command,$(READBACK_DIR)/test_slice_reset,READBACK_SCALE='core_rst_n 1.10',sab_slice:func),off the layout at core_rst_n,a slice view with the core_rst_n checks 10 % longer)
	$(call expect_failure,handoff_slice_shift,$(call readback_command,$(READBACK_DIR)/test_slice_shift,READBACK_SCALE='scan_out[2] 1.05',sab_slice:shift),off the layout at scan_out\[2\],a slice shift view with scan_out[2] 5 % slow)

.PHONY: shift-views-slice handoff check-handoff test-handoff

# ----------------------------------------------------------------------------
# Functional ECO of release 1.2
# ----------------------------------------------------------------------------
# The patches under eco/ apply to a copy of the RTL, model and bench of
# release 1.1. Synthesis of the patched copy gives the new cones of the
# registers that eco/registers.txt lists, and the ECO stage brings them into
# the routed top of release 1.1, which stays as built above.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

.PHONY: eco-source synth-eco eco-top signoff-top-eco signoff-function-eco

eco-source: $(ECO_SOURCE)/applied

$(ECO)/source.stamp: $(ECO_PATCHES) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -a rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SOURCE) < $$patch || { rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	echo $(ECO_PATCHES) > $@

$(ECO_SOURCE)/%: $(ECO_SOURCE)/applied ;

# Synthesis of the patched copy
synth-eco: $(ECO)/synth/sab_top.v

$(ECO)/synth.stamp: $(ECO)/source.stamp constraints/sab_top.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_RTL))

$(ECO)/synth/sab_top.v: $(ECO)/synth.stamp $(ECO_SOURCE)/applied
	@mkdir -p $(@D)
	$(call run_synthesis,sab_top,$(@D),$(ECO_TOP_RTL),constraints/sab_top.sdc,sab_slice,$(TOP_MACRO_LIBS))

# New cones as a netlist patch
$(ECO)/cone/patch.tcl: $(ECO)/synth/sab_top.v eco/registers.txt scripts/eco_cone.py $(VIEWS)/sab_slice_SS.lib
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cone.py --netlist $< --top sab_top --registers eco/registers.txt \
	    $(addprefix --liberty ,$(CELL_LIBS) $(TOP_MACRO_LIBS) $(VIEWS)/sab_slice_SS.lib) \
	    --patch $@ --report $(@D)/cone.txt

# ECO on the routed top
eco-top: $(ECO_FINAL) $(ECO)/final/sab_top.png

$(ECO)/layout.stamp: $(ECO)/cone/patch.tcl $(TOP)/final/sab_top.def flow/sab_top/function_eco.tcl flow/sab_top/report.tcl \
                     $(FLOW_LIB) constraints/sab_top.sdc $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(LAYOUT_FLAGS))

$(ECO)/final/sab_top.def: $(ECO)/layout.stamp
	@mkdir -p $(@D)
	ECO_START=$(TOP)/final/sab_top.odb ECO_CONE=$(ECO)/cone/patch.tcl ECO_DIR=$(ECO) ECO_VIEWS=$(VIEWS) \
	$(call run_layout,flow/sab_top/function_eco.tcl,$(ECO)/eco.log)

$(ECO)/final/sab_top.odb $(ECO)/final/sab_top.v: $(ECO)/final/sab_top.def

$(ECO)/final/sab_top.png: $(ECO)/final/sab_top.def scripts/picture.tcl
	DEF=$< IMAGE=$@ LEFS="$(TOP_LEFS)" \
	$(call run_picture,scripts/picture.tcl,$(@D)/picture.log)

$(ECO)/gds.stamp: $(ECO)/final/sab_top.def flow/sab_top/merge_gds.py FORCE
	@test -f $(SLICE_GDS) || { echo "$(SLICE_GDS) is missing, run make final-slice"; exit 1; }
	@{ sha256sum $(filter-out FORCE,$^) $(SLICE_GDS); echo '$(TOP_LEFS) $(CELL_GDS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO)/final/sab_top.gds: $(ECO)/gds.stamp
	klayout -b -r flow/sab_top/merge_gds.py -rd top=sab_top -rd def=$(ECO)/final/sab_top.def \
	    -rd lefs="$(TOP_LEFS)" -rd blocks="$(SLICE_GDS)" -rd cells="$(CELL_GDS)" \
	    -rd empty='fakeram.*' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > $(ECO)/final/gds.log 2>&1
