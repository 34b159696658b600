# ============================================================================
# rules.mk  Top level views, floorplan, placement and clock tree
# ============================================================================

VIEWS        := $(TOP)/views
VIEW_CORNERS := SS TT FF
SLICE_VIEWS  := $(VIEWS)/sab_slice.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sab_slice_$(corner).lib)
TOP_SETUP    := flow/sab_top/setup.tcl $(FLOW_LIB) constraints/sab_top.sdc $(LAYOUT_HOOKS)

# The top's clock tree balances against the slice insertion, which only
# views taken behind the slice's own tree carry (SLICE_VIEW_STAGE=clock).
SLICE_VIEW_STAGE ?= place

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(VIEWS)/sab_slice.lef

.PHONY: views-slice floorplan-top place-top clock-top check-top test-channels

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The views are timed without the slice's input driver. The model would
# otherwise count that buffer into every arc, on top of the top's own
# drivers.
views-slice: $(SLICE_VIEWS)

$(VIEWS)/sab_slice.sdc: constraints/sab_slice.sdc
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

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
floorplan-top: $(TOP)/floorplan/sab_top.odb
place-top: $(TOP)/place/sab_top.def $(TOP)/place/sab_top.png
clock-top: $(TOP)/clock/sab_top.def

$(TOP)/floorplan.stamp: $(TOP)/synth/sab_top.v $(SLICE_VIEWS) $(TOP_SETUP) flow/sab_top/floorplan.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/floorplan/sab_top.odb: $(TOP)/floorplan.stamp
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth/sab_top.v \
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

$(TOP)/clock.stamp: $(TOP)/place.stamp $(TOP_SETUP) flow/sab_top/clock.tcl FORCE
	$(call stamp,$(SIGNOFF_MODE) $(LAYOUT_FLAGS))

$(TOP)/clock/sab_top.def: $(TOP)/clock.stamp $(TOP)/place/sab_top.def
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP) \
	$(call run_layout,flow/sab_top/clock.tcl,$(@D)/clock.log)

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
