# ============================================================================
# Makefile  Synthesis and layout stages of the stream alignment buffer
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
THREADS      ?= 8
SIGNOFF_MODE ?= func
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
PYTHON       ?= python3

export THREADS SIGNOFF_MODE PLATFORM_DIR

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
CELL_LIBS  := $(foreach vt,$(VT_FLAVORS), \
                $(foreach group,AO INVBUF OA SIMPLE, \
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TOP_MACRO_LIBS   := $(LIB_DIR)/fakeram7_128x64.lib

# The egress output registers hold on the live ready, which arrives late.
SLICE_UNGATED := u_egress.out_t*
TOP_UNGATED   ?=

COMMON_RTL := rtl/common/sab_pkg.sv $(filter-out rtl/common/sab_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL  ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL    ?= $(COMMON_RTL) rtl/slice/sab_slice.sv $(sort $(wildcard rtl/top/*.sv))

# Variant
# Every product builds in a folder of its own from a patched copy of the
# sources, with the same stages and scripts: the 48-flow design (f12, the
# default), the 64-flow derivative (f16) and its speed grade (f16g11). With
# VARIANT empty the stages build releases 1.1 to 1.3 from the locked sources,
# with the ECO of release 1.2 and the recovery of release 1.3 on their
# layouts, which no product at this commit uses.
VARIANT ?= f12
ifneq ($(VARIANT),)
include variants/$(VARIANT)/variant.mk
endif

SLICE := $(BUILD)/sab_slice
TOP   := $(BUILD)/sab_top

# Leakage recovery of release 1.3 (flow/recovery/rules.mk): the recovered
# levels, the recovered slice's views and the top's copy of them. The
# hand-off, the README pictures and the project's checks read these.
SLICE_LP       := $(BUILD)/sab_slice_lp
TOP_LP         := $(BUILD)/sab_top_lp
LP_SLICE_VIEWS := $(SLICE_LP)/views
LP_TOP_VIEWS   := $(TOP_LP)/views

FLOW_LIB     := $(sort $(wildcard flow/lib/*.tcl))
SLICE_SETUP  := flow/sab_slice/setup.tcl $(FLOW_LIB) constraints/sab_slice.sdc $(SPEED_SDC) $(LAYOUT_HOOKS)

.PHONY: all ci check-fourstate test-fourstate signoff-early-slice signoff-early-top synth-slice floorplan-slice place-slice clock-slice route-slice \
        eco-slice final-slice abstract-slice signoff-slice synth-top ci-flow check-slice \
        test-checks equivalence-slice clean-slice clean-top FORCE
.DELETE_ON_ERROR:

all: place-slice

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the contents of its inputs or its settings
# change, so make redoes a stage for an edit and never for a touch. Each
# shell writes its own draft, since CI's lanes stamp the same copy at once.
# stamp SETTINGS
define stamp
	@mkdir -p $(@D)
	@draft=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$draft; \
	if cmp -s $$draft $@; then rm -f $$draft; else mv -f $$draft $@; fi
endef

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
# A variant's copy is the RTL, model and bench with its patches applied in
# order. It is made again when a patch or a source changes.
ifneq ($(VARIANT),)
PATCH_BASE := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv))

# source_copy FOLDER,PATCHES
define source_copy
$(1).stamp: $(2) $(PATCH_BASE) FORCE
	$$(call stamp,$(2))

$(1)/applied: $(1).stamp
	rm -rf $(1)
	mkdir -p $(1)
	cp -a rtl model tb $(1)/
	for patch in $(2); do \
	    patch -p1 -s -d $(1) < $$$$patch || { rm -rf $(1); exit 1; }; \
	done
	echo $(2) > $$@

$(1)/%: $(1)/applied ;
endef

$(eval $(call source_copy,$(VARIANT_SOURCE),$(VARIANT_PATCHES)))
$(eval $(call source_copy,$(VARIANT_SOURCE_12),$(VARIANT_PATCHES_12)))

variant-source: $(VARIANT_SOURCE)/applied $(VARIANT_SOURCE_12)/applied

.PHONY: variant-source
endif

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------
synth-slice: $(SLICE)/synth/sab_slice.v $(SLICE)/synth/vt_share.txt

$(SLICE)/synth.stamp: $(SLICE_RTL) constraints/sab_slice.sdc $(SPEED_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(CELL_LIBS) $(SLICE_MACRO_LIBS) $(SLICE_RTL) $(SLICE_UNGATED))

$(SLICE)/synth/sab_slice.v: $(SLICE)/synth.stamp
	@mkdir -p $(@D)
	$(call run_synthesis,sab_slice,$(@D),$(SLICE_RTL),constraints/sab_slice.sdc,,$(SLICE_MACRO_LIBS),$(SLICE_UNGATED))

$(SLICE)/synth/vt_share.txt: $(SLICE)/synth/sab_slice.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< > $@

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------
# A product that drops in for another (PIN_REFERENCE) places every signal
# pin of both levels from the other's final layouts.
ifneq ($(PIN_REFERENCE),)
SLICE_PIN_PLAN := $(BUILD)/pins/sab_slice.tcl
TOP_PIN_PLAN   := $(BUILD)/pins/sab_top.tcl

$(BUILD)/pins/%.tcl: $(PIN_REFERENCE) scripts/check_dropin.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_dropin.py pins --reference $(PIN_REFERENCE) --level $* --out $@
endif

floorplan-slice: $(SLICE)/floorplan/sab_slice.odb
place-slice: $(SLICE)/place/sab_slice.def $(SLICE)/place/sab_slice.png

$(SLICE)/floorplan.stamp: $(SLICE)/synth/sab_slice.v $(SLICE_SETUP) flow/sab_slice/floorplan.tcl $(SLICE_PIN_PLAN) FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(SLICE)/floorplan/sab_slice.odb: $(SLICE)/floorplan.stamp
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) NETLIST=$(SLICE)/synth/sab_slice.v PIN_PLAN=$(SLICE_PIN_PLAN) \
	$(call run_layout,flow/sab_slice/floorplan.tcl,$(@D)/floorplan.log)

$(SLICE)/place.stamp: $(SLICE)/floorplan.stamp $(SLICE_SETUP) flow/sab_slice/place.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(SLICE)/place/sab_slice.def: $(SLICE)/place.stamp $(SLICE)/floorplan/sab_slice.odb
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) PIN_PLAN=$(SLICE_PIN_PLAN) \
	$(call run_layout,flow/sab_slice/place.tcl,$(@D)/place.log)

$(SLICE)/place/sab_slice.png: $(SLICE)/place/sab_slice.def scripts/picture.tcl
	DEF=$< IMAGE=$@ LEFS="$(SLICE_LEFS)" \
	$(call run_picture,scripts/picture.tcl,$(@D)/picture.log)

clock-slice: $(SLICE)/clock/sab_slice.def

$(SLICE)/clock.stamp: $(SLICE)/place.stamp $(SLICE_SETUP) flow/sab_slice/clock.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(SLICE)/clock/sab_slice.def: $(SLICE)/clock.stamp $(SLICE)/place/sab_slice.def
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) \
	$(call run_layout,flow/sab_slice/clock.tcl,$(@D)/clock.log)

route-slice: $(SLICE)/route/sab_slice.def

$(SLICE)/route.stamp: $(SLICE)/clock.stamp $(SLICE_SETUP) flow/sab_slice/route.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(SLICE)/route/sab_slice.def: $(SLICE)/route.stamp $(SLICE)/clock/sab_slice.def
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) \
	$(call run_layout,flow/sab_slice/route.tcl,$(@D)/route.log)

eco-slice: $(SLICE)/eco/sab_slice.def

$(SLICE)/eco.stamp: $(SLICE)/route.stamp $(FLOW_LIB) constraints/sab_slice.sdc $(SPEED_SDC) $(LAYOUT_HOOKS) flow/sab_slice/eco.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(SLICE)/eco/sab_slice.def: $(SLICE)/eco.stamp $(SLICE)/route/sab_slice.def
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) \
	$(call run_layout,flow/sab_slice/eco.tcl,$(@D)/eco.log)

SLICE_FINAL := $(addprefix $(SLICE)/final/sab_slice.,def odb v gds)
final-slice: $(SLICE_FINAL)

$(SLICE)/final.stamp: $(SLICE)/eco.stamp $(SLICE_SETUP) flow/sab_slice/final.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(SLICE)/final/sab_slice.def: $(SLICE)/final.stamp $(SLICE)/eco/sab_slice.def
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) \
	$(call run_layout,flow/sab_slice/final.tcl,$(@D)/final.log)

$(filter-out %.def,$(SLICE_FINAL)): $(SLICE)/final/sab_slice.def

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# The abstract and one Liberty a corner, each corner in a session of its
# own, timed without the input driver that the top's own buffers replace.
SLICE_VIEW_DIR     := $(SLICE)/views
SLICE_VIEW_CORNERS := SS TT FF
SLICE_FINAL_VIEWS  := $(SLICE_VIEW_DIR)/sab_slice.lef \
                      $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_DIR)/sab_slice_$(corner).lib) \
                      $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_DIR)/sab_slice_$(corner).latency)

abstract-slice: $(SLICE_FINAL_VIEWS)

$(SLICE_VIEW_DIR)/sab_slice.sdc: constraints/sab_slice.sdc $(SPEED_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(SLICE)/views.stamp: $(SLICE)/final.stamp $(SLICE_VIEW_DIR)/sab_slice.sdc $(FLOW_LIB) flow/sab_slice/views.tcl FORCE
	$(call stamp,$(SLICE_VIEW_CORNERS) $(SIGNOFF_MODE))

$(SLICE_VIEW_DIR)/sab_slice_%.lib: $(SLICE)/views.stamp $(SLICE)/final/sab_slice.def
	VIEW_CORNER=$* BUILD_DIR=$(SLICE) \
	$(call run_layout,flow/sab_slice/views.tcl,$(SLICE_VIEW_DIR)/views_$*.log)

$(SLICE_VIEW_DIR)/sab_slice.lef: $(SLICE_VIEW_DIR)/sab_slice_SS.lib

$(SLICE_VIEW_DIR)/sab_slice_%.latency: $(SLICE_VIEW_DIR)/sab_slice_%.lib
	@test -f $@

SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------
synth-top: $(TOP)/synth/sab_top.v $(TOP)/synth/vt_share.txt

$(TOP)/synth.stamp: $(TOP_RTL) constraints/sab_top.sdc $(SPEED_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_RTL)$(if $(TOP_UNGATED), $(TOP_UNGATED)))

$(TOP)/synth/sab_top.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call run_synthesis,sab_top,$(@D),$(TOP_RTL),constraints/sab_top.sdc,sab_slice,$(TOP_MACRO_LIBS),$(TOP_UNGATED))

$(TOP)/synth/vt_share.txt: $(TOP)/synth/sab_top.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< > $@

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The slice through placement, with the constraints held strictly, then the
# floorplan and scan check and the equivalence of the placed netlist.
ci-flow: LAYOUT_FLAGS = $(LAYOUT_STRICT_FLAGS)
ci-flow: place-slice check-slice equivalence-slice

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --targets scripts/sab_slice.floorplan.toml \
                  --flow flow/sab_slice $(addprefix --lef ,$(SLICE_LEFS))

check-slice: $(SLICE)/place/sab_slice.def
	$(FLOORPLAN_CHECK) --def $< > $(SLICE)/place/floorplan_check.txt; \
	status=$$?; cat $(SLICE)/place/floorplan_check.txt; exit $$status

# The floorplan check must reject a floorplan that breaks its rules.
test-checks:
	@if $(FLOORPLAN_CHECK) --def tests/cases/sab_slice_bad_floorplan.def > /dev/null; then \
	    echo "floorplan check passed a faulty floorplan"; exit 1; \
	else \
	    echo "floorplan check rejects tests/cases/sab_slice_bad_floorplan.def"; \
	fi

# The placed netlist, scan chains included, against the RTL
equivalence-slice: $(SLICE)/place/sab_slice.def
	$(call run_equivalence,sab_slice,$(SLICE)/place/sab_slice.v,$(SLICE)/synth/hints,$(SLICE)/equivalence,$(CELL_LIBS) $(SLICE_MACRO_LIBS),$(SLICE_RTL))

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# Every control output of the top must be known after the resets of their
# minimum length, with every data input unknown.
FOURSTATE_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FUNCTION_SOURCE ?= $(BUILD)/sab_top_eco/source
FOURSTATE_FILES := $(patsubst rtl/%,$(FUNCTION_SOURCE)/rtl/%,$(FOURSTATE_RTL)) \
                   $(sort $(wildcard sram/*.sv)) scripts/fourstate_tb.sv

check-fourstate: $(FOURSTATE_FILES)
	@mkdir -p $(BUILD)/fourstate
	$(call run_fourstate,$(FOURSTATE_FILES),fourstate_tb,,$(BUILD)/fourstate/check.log)
	@tail -1 $(BUILD)/fourstate/check.log

# A core reset that is never asserted must leave outputs unknown and fail.
test-fourstate: $(FOURSTATE_FILES)
	@mkdir -p $(BUILD)/fourstate
	@if $(call run_fourstate,$(FOURSTATE_FILES),fourstate_tb,+core_cycles=0,$(BUILD)/fourstate/no_reset.log); then \
	    echo "four-state check passed a design that was never reset"; exit 1; \
	else \
	    echo "four-state check rejects a core reset that is never asserted"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
SIGNOFF_JOBS ?= 4

# A whole run needs up to 36 GB, so whole runs started from different
# checkouts on one machine take turns on this lock.
SIGNOFF_LOCK  ?= /tmp/sab-signoff.lock
WHOLE_SIGNOFF  = flock $(SIGNOFF_LOCK) signoff run

# Function checks of one level: lock, design, bench, coverage and mutants
signoff-function-%: $(if $(VARIANT),variant-source)
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function-$*

EARLY_SLICE_CONFIG = $(if $(VARIANT),$(SLICE_LP_CONFIG),sab_slice)
EARLY_TOP_CONFIG   = $(if $(VARIANT),$(TOP_LP_CONFIG),sab_top)

signoff-early-slice: $(SLICE)/place/sab_slice.def
	signoff run signoff/$(EARLY_SLICE_CONFIG).toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early-sab_slice

# The top is judged on its synthesized netlist, with the placed slice's views.
# The whole run needs up to 36 GB, so it never runs beside another.
# Whole runs write their figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record

signoff-slice: $(SLICE_FINAL) $(SLICE)/synth/sab_slice.v
	$(WHOLE_SIGNOFF) signoff/sab_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sab_slice

signoff-early-top: $(TOP)/synth/sab_top.v
	$(MAKE) --no-print-directory views-slice SLICE_VIEW_STAGE=place
	signoff run signoff/$(EARLY_TOP_CONFIG).toml --early $< -D slice_views=$(TOP)/views -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early-sab_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The steps run in three lanes side by side, one after another within a
# lane, and each step runs even when another failed. The last line counts
# them.
# The own checks' bad-input tests run outside the strict layout flags, under
# which a kit library read for a second corner stops the flat timing run.
CI_STEPS := signoff-function-sab_top_f12 signoff-function-sab_slice_f12 test-repairs-source \
            signoff-function-f16 bench-fourstate-f16 bench-fourstate-12-f16 test-far-past-mutant-f16 \
            test-far-past-source-f16 test-repairs-source-f16 signoff-function-f16g11 bench-fourstate-f16g11 \
            test-latency-stage-f16g11 test-bench-assertion-f16g11 test-repairs-source-f16g11 ci-flow \
            test-checks signoff-early-slice signoff-early-top check-fourstate test-fourstate

# Lanes
# The early checks read the slice that ci-flow placed, and two make calls
# must never build one stage at once, so every layout step shares a lane.
# The slice's function checks and all other steps make up the third lane.
CI_FUNCTION_LANE := signoff-function-sab_top_f12
CI_LAYOUT_LANE   := ci-flow signoff-early-slice signoff-early-top

CI_FUNCTION_STEPS := $(filter $(CI_STEPS),$(CI_FUNCTION_LANE))
CI_LAYOUT_STEPS   := $(filter-out $(CI_FUNCTION_STEPS),$(filter $(CI_STEPS),$(CI_LAYOUT_LANE)))
CI_CHECK_STEPS    := $(filter-out $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS),$(CI_STEPS))

# Cores of each lane
# A lane's share is both its THREADS and its SIGNOFF_JOBS, so the lanes
# together stay within CI_CORES. The top's mutants take longest.
CI_CORES          ?= $(shell nproc)
ci_share           = $(shell echo $$(( $(1) > 1 ? $(1) : 1 )))
CI_FUNCTION_CORES  = $(call ci_share,$(CI_CORES) * 2 / 5)
CI_LAYOUT_CORES    = $(call ci_share,($(CI_CORES) - $(CI_FUNCTION_CORES)) / 2)
CI_CHECK_CORES     = $(call ci_share,$(CI_CORES) - $(CI_FUNCTION_CORES) - $(CI_LAYOUT_CORES))
CI_LOG_LINES      ?= 40

# ci_lane CORES,STEPS
# Each step writes its own log, whose tail is printed when the step ends. The
# lock keeps the blocks of two lanes apart.
ci_lane = for step in $(2); do \
        { flock 9; echo "ci: $$step started"; } 9> $(BUILD)/ci/print.lock; \
        start=$$(date +%s); \
        if $(MAKE) --no-print-directory $$step THREADS=$(1) SIGNOFF_JOBS=$(1) > $(BUILD)/ci/$$step.log 2>&1; then \
            verdict=passed; \
        else \
            verdict=failed; \
        fi; \
        touch $(BUILD)/ci/$$step.$$verdict; \
        { flock 9; \
          echo "ci: $$step ended after $$(( $$(date +%s) - start )) s, tail of $(BUILD)/ci/$$step.log:"; \
          tail -n $(CI_LOG_LINES) $(BUILD)/ci/$$step.log | sed 's/^/    /'; \
          echo "ci: $$step $$verdict"; } 9> $(BUILD)/ci/print.lock; \
    done

# A step counts as passed only by its own mark, so a lane that dies fails its
# steps. The lanes ignore an interrupt in a script's shell, so the trap stops
# the whole group.
ci:
	@+mkdir -p $(BUILD)/ci
	@+rm -f $(BUILD)/ci/*.passed $(BUILD)/ci/*.failed $(BUILD)/ci/*.log
	@echo "ci: lanes of $(CI_FUNCTION_CORES), $(CI_LAYOUT_CORES) and $(CI_CHECK_CORES) cores"
	@+$(if $(VARIANT),$(MAKE) --no-print-directory variant-source > $(BUILD)/ci/variant-source.log 2>&1 \
	    || { cat $(BUILD)/ci/variant-source.log; exit 1; })
	@+trap 'trap - INT TERM; kill 0' INT TERM; \
	( $(call ci_lane,$(CI_FUNCTION_CORES),$(CI_FUNCTION_STEPS)) ) & \
	( $(call ci_lane,$(CI_LAYOUT_CORES),$(CI_LAYOUT_STEPS)) ) & \
	( $(call ci_lane,$(CI_CHECK_CORES),$(CI_CHECK_STEPS)) ) & \
	wait; \
	passed=0; \
	for step in $(CI_STEPS); do \
	    test -f $(BUILD)/ci/$$step.passed && passed=$$(( passed + 1 )); \
	done; \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

FORCE:

# Top-level stages
-include flow/sab_top/rules.mk

# Leakage recovery stages of release 1.3
-include flow/recovery/rules.mk

# Own sign-off scripts
-include scripts/checks.mk

# Port budget check
-include scripts/budgets.mk

# Bench runs of the derivative outside sign-off
-include scripts/bench.mk

# ----------------------------------------------------------------------------
# SLVT share of the final netlists
# ----------------------------------------------------------------------------
check-slvt: $(SLICE_LP)/final/sab_slice.v $(TOP_LP)/final/sab_top.v
	$(PYTHON) scripts/vt_share.py $(SLICE_LP)/final/sab_slice.v
	$(PYTHON) scripts/vt_share.py $(TOP_LP)/final/sab_top.v

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels of the product to GDS from its patched copy, the leakage
# recovery on both, the sign-off command on both recovered levels, and the
# project's own checks on the recovered layouts. The top reads the slice's
# views (abstract-slice). With VARIANT empty the same steps build release
# 1.1, the ECO of release 1.2 on its routed top and the recovery of release
# 1.3. Every step runs, and the last line counts them.
SIGNOFF_STEPS := signoff-slice-lp abstract-slice abstract-slice-lp signoff-top-lp check-flat-timing check-port-budgets check-insertion \
                 check-slvt check-idle-power check-scan-slice check-scan-top check-fourstate check-fourstate-layout \
                 test-fourstate-layout check-slice check-top power-breakdown $(VARIANT_SIGNOFF_STEPS)

signoff:
	@mkdir -p $(BUILD)/signoff-steps
	@rm -f $(BUILD)/signoff-steps/*.failed
	@for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "signoff: $$step passed"; \
	    else \
	        echo "signoff: $$step failed"; \
	        touch $(BUILD)/signoff-steps/$$step.failed; \
	    fi; \
	done; \
	failed=$$(ls $(BUILD)/signoff-steps/*.failed 2>/dev/null | wc -l); \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff check-slvt

# The share check must reject a netlist that is half SLVT.
test-slvt:
	@if $(PYTHON) scripts/vt_share.py tests/cases/slvt_heavy.v > /dev/null; then \
	    echo "SLVT check passed a netlist that is half SLVT"; exit 1; \
	else \
	    echo "SLVT check rejects tests/cases/slvt_heavy.v"; \
	fi

test-checks: test-slvt

.PHONY: test-slvt

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------
# doc/images/sab_top.png and sab_slice.png are written by this target from
# the recovered layouts of both levels, and the derivative's pictures carry
# its suffix.
PICTURE_SUFFIX ?=

readme-picture: $(TOP_LP)/final/sab_top.def $(SLICE_LP)/final/sab_slice.def
	@mkdir -p doc/images
	DEF=$< IMAGE=doc/images/sab_top$(PICTURE_SUFFIX).png LEFS="$(TOP_LP_LEFS)" RESOLUTION=0.75 \
	$(call run_picture,scripts/picture.tcl,$(TOP_LP)/final/readme_picture.log)
	DEF=$(SLICE_LP)/final/sab_slice.def IMAGE=doc/images/sab_slice$(PICTURE_SUFFIX).png LEFS="$(SLICE_LEFS)" RESOLUTION=0.25 \
	$(call run_picture,scripts/picture.tcl,$(SLICE_LP)/final/readme_picture.log)

.PHONY: readme-picture

# ----------------------------------------------------------------------------
# The 64-flow derivative
# ----------------------------------------------------------------------------
# Every target above runs on the derivative with VARIANT=f16. These names
# serve the whole run, the hand-off and CI.
F16_TARGETS := signoff handoff check-handoff test-handoff check-handoff-names test-handoff-names readme-picture \
               bench-fourstate bench-fourstate-12 bench-compiled bench-compiled-12 test-far-past-mutant \
               test-far-past-source test-bench-assertion test-latency-stage check-dropin test-dropin \
               test-repairs-source

$(addsuffix -f16,$(F16_TARGETS)):
	$(MAKE) --no-print-directory $(@:-f16=) VARIANT=f16

signoff-function-f16:
	$(MAKE) --no-print-directory signoff-function-variant VARIANT=f16

ifneq ($(VARIANT),)
# Lock and design of both configurations. CI runs the derivative's bench in
# the four-state simulator (bench-fourstate), since the compiled bench takes
# about 20 minutes to build; the whole run builds it.
signoff-function-variant: variant-source
	signoff run signoff/$(SLICE_LP_CONFIG).toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function-$(SLICE_LP_CONFIG)
	signoff run signoff/$(TOP_LP_CONFIG).toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function-$(TOP_LP_CONFIG)
endif

.PHONY: $(addsuffix -f16,$(F16_TARGETS)) signoff-function-f16 signoff-function-variant

# ----------------------------------------------------------------------------
# The 48-flow design from its patched copy
# ----------------------------------------------------------------------------
# Every target above runs on the 48-flow design's copy with VARIANT=f12.
$(addsuffix -f12,$(F16_TARGETS)):
	$(MAKE) --no-print-directory $(@:-f12=) VARIANT=f12

signoff-function-f12:
	$(MAKE) --no-print-directory signoff-function-variant VARIANT=f12

.PHONY: $(addsuffix -f12,$(F16_TARGETS)) signoff-function-f12

# ----------------------------------------------------------------------------
# The 1.1 GHz speed grade of the 64-flow derivative
# ----------------------------------------------------------------------------
# Every target above runs on the speed grade with VARIANT=f16g11.
$(addsuffix -f16g11,$(F16_TARGETS)):
	$(MAKE) --no-print-directory $(@:-f16g11=) VARIANT=f16g11

signoff-function-f16g11:
	$(MAKE) --no-print-directory signoff-function-variant VARIANT=f16g11

.PHONY: $(addsuffix -f16g11,$(F16_TARGETS)) signoff-function-f16g11
