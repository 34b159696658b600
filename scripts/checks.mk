# ============================================================================
# checks.mk  Own sign-off checks and the faults they must catch
# ============================================================================

include tools/checks.mk

.PHONY: checks check-flat-timing check-insertion check-idle-power check-scan-slice check-scan-top \
        test-flat-timing test-insertion test-idle-power test-scan-slice test-scan-top

CHECKS := $(BUILD)/checks

checks: check-flat-timing check-insertion check-idle-power check-scan-slice check-scan-top

# Each check must reject a bad input of its own, in seconds.
test-checks: test-flat-timing test-insertion test-idle-power test-scan-slice test-scan-top

# ----------------------------------------------------------------------------
# Layouts under check
# ----------------------------------------------------------------------------
# Each level is checked at its latest layout stage, chosen once as make
# starts, so that every check of one run reads the same netlists. A stage's
# own SPEF is read where it has one, and otherwise one is made from its
# database.
STAGE_ORDER := final eco route clock place

latest_netlist = $(firstword $(wildcard $(foreach stage,$(STAGE_ORDER),$(1)/$(stage)/$(2).v)))
level_spef     = $(firstword $(wildcard $(dir $(1))$(2).spef) $(CHECKS)/parasitics/$(2).spef)

# The levels under check are the recovered ones of release 1.3 by default.
# SLICE_CHECKED=$(SLICE) TOP_CHECKED=$(ECO) check the layouts of release 1.2,
# and TOP_CHECKED=$(TOP) the top of release 1.1.
SLICE_CHECKED ?= $(SLICE_LP)
TOP_CHECKED   ?= $(TOP_LP)
SLICE_NETLIST := $(call latest_netlist,$(SLICE_CHECKED),sab_slice)
TOP_NETLIST   := $(call latest_netlist,$(TOP_CHECKED),sab_top)
SLICE_SPEF    := $(call level_spef,$(SLICE_NETLIST),sab_slice)
TOP_SPEF      := $(call level_spef,$(TOP_NETLIST),sab_top)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAMs have a typical view alone, which serves every corner.
CHECK_MACRO_LIBS := $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)
CHECK_LIBS_SS    := $(CELL_LIBS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_FF    := $(subst _SS_nldm,_FF_nldm,$(CELL_LIBS)) $(CHECK_MACRO_LIBS)
CHECK_LIBS_TT    := $(subst _SS_nldm,_TT_nldm,$(CELL_LIBS)) $(CHECK_MACRO_LIBS)

# flat_env SLICE_NETLIST,SLICE_SPEF,TOP_NETLIST,TOP_SPEF,SDC
flat_env = CHECK_LIBS_SS='$(CHECK_LIBS_SS)' CHECK_LIBS_FF='$(CHECK_LIBS_FF)' CHECK_LIBS_TT='$(CHECK_LIBS_TT)' \
           CHECK_SLICE_NETLIST=$(strip $(1)) CHECK_SLICE_SPEF=$(strip $(2)) \
           CHECK_TOP_NETLIST=$(strip $(3)) CHECK_TOP_SPEF=$(strip $(4)) CHECK_SDC=$(strip $(5)) \
           CHECK_FLAT_SDC=constraints/sab_flat.sdc

FLAT_ENV    = $(call flat_env,$(SLICE_NETLIST),$(SLICE_SPEF),$(TOP_NETLIST),$(TOP_SPEF),constraints/sab_top.sdc)
FLAT_INPUTS = $(SLICE_NETLIST) $(SLICE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) constraints/sab_top.sdc \
              constraints/sab_flat.sdc scripts/flat_timing.tcl

# check_command SCRIPT,ENVIRONMENT,REPORT
# Runs one check and prints its report. It passes only on a clean exit with a
# PASS line, so a crash or a missing report fails.
check_command = mkdir -p $(dir $(strip $(3))) && rm -f $(3) && \
    { $(2) CHECK_REPORT=$(strip $(3)) CHECK_DIR=$(dir $(strip $(3))) \
      $(call run_layout,$(1),$(basename $(strip $(3))).log); \
      status=$$?; \
      if [ -s $(3) ]; then cat $(3); else echo "FAIL: $(1) wrote no report, see $(basename $(strip $(3))).log"; fi; \
      [ $$status -eq 0 ] && grep -q '^PASS' $(3); }

# expect_failure NAME,COMMAND,PATTERN,CASE
# A test passes when the check fails on its bad input with the expected
# verdict, and not by a crash.
define expect_failure
	@if { $(2); } > $(CHECKS)/tests/$(1).out 2>&1; then \
	    cat $(CHECKS)/tests/$(1).out; echo "$(1): the check passed $(4)"; exit 1; \
	elif grep -q '$(3)' $(CHECKS)/tests/$(1).out; then \
	    grep '$(3)' $(CHECKS)/tests/$(1).out; echo "$(1): the check rejects $(4)"; \
	else \
	    cat $(CHECKS)/tests/$(1).out; echo "$(1): the check failed on $(4) without the expected verdict"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Parasitics made from a database
# ----------------------------------------------------------------------------
# make_spef LEVEL
define make_spef
	@mkdir -p $(@D)
	@echo "parasitics of $(1) from $<"
	@CHECK_LEVEL_DB=$< CHECK_LEVEL_SPEF=$@ CHECK_LIBS_SS='$(CHECK_LIBS_SS)' \
	$(call run_layout,scripts/flat_timing.tcl,$(@D)/$(1).log)
endef

$(CHECKS)/parasitics/sab_slice.spef: $(dir $(SLICE_NETLIST))sab_slice.odb scripts/flat_timing.tcl
	$(call make_spef,sab_slice)

$(CHECKS)/parasitics/sab_top.spef: $(dir $(TOP_NETLIST))sab_top.odb scripts/flat_timing.tcl
	$(call make_spef,sab_top)

# ----------------------------------------------------------------------------
# Flat timing and clock insertion
# ----------------------------------------------------------------------------
# Guard bands of flat timing in ps, setup at SS and hold at every corner: the
# release's +15 and +5 ps at each level, across the hierarchy and at sign-off.
FLAT_BANDS ?= 15 5

check-flat-timing: $(FLAT_INPUTS)
	@status=0; \
	for mode in func shift; do \
	    $(call check_command,scripts/flat_timing.tcl,CHECK_MODE=$$mode CHECK_BANDS='$(FLAT_BANDS)' $(FLAT_ENV),$(CHECKS)/flat/flat_$$mode.txt) \
	        || status=1; \
	done; \
	exit $$status

check-insertion: $(FLAT_INPUTS) scripts/insertion.tcl
	@status=0; \
	for corner in SS FF; do \
	    $(call check_command,scripts/insertion.tcl,CHECK_MODE=func CHECK_CORNER=$$corner $(FLAT_ENV),$(CHECKS)/insertion/insertion_$$corner.txt) \
	        || status=1; \
	done; \
	exit $$status

# A slice path of 48 buffers must miss setup at 1 GHz.
FLAT_CASE = $(call flat_env,tests/cases/flat_long_path_slice.v,tests/cases/flat_case_slice.spef, \
            tests/cases/flat_case_top.v,tests/cases/flat_case_top.spef,tests/cases/flat_case.sdc)

# The design of the port budget cases meets setup and hold at 1 GHz with 0 ps
# bands (setup +697.5 ps at SS, hold +1.8 ps at FF) and must fail under a
# 700 ps setup band and under the 5 ps hold band.
FLAT_CASE_SETUP_BAND := 700
FLAT_CASE_HOLD_BAND  := 5
FLAT_BAND_CASE = $(call flat_env,tests/cases/idle_power_slice.v,tests/cases/flat_case_slice.spef, \
                 tests/cases/flat_case_top.v,tests/cases/flat_case_top.spef,tests/cases/flat_case.sdc)

test-flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,flat_timing,$(call check_command,scripts/flat_timing.tcl,CHECK_MODE=func CHECK_BANDS='0 0' $(FLAT_CASE),$(CHECKS)/tests/flat_timing.txt),^FAIL: flat timing func: setup at SS,tests/cases/flat_long_path_slice.v)
	@{ $(call check_command,scripts/flat_timing.tcl,CHECK_MODE=func CHECK_BANDS='0 0' $(FLAT_BAND_CASE),$(CHECKS)/tests/flat_timing_no_band.txt); } \
	    > $(CHECKS)/tests/flat_timing_no_band.out 2>&1 || \
	    { cat $(CHECKS)/tests/flat_timing_no_band.out; echo "flat_timing_band: the case fails without bands"; exit 1; }
	$(call expect_failure,flat_timing_setup_band,$(call check_command,scripts/flat_timing.tcl,CHECK_MODE=func CHECK_BANDS='$(FLAT_CASE_SETUP_BAND) 0' $(FLAT_BAND_CASE),$(CHECKS)/tests/flat_timing_setup_band.txt),^FAIL: flat timing func: setup at SS keeps [0-9.]* ps at .* under the $(FLAT_CASE_SETUP_BAND) ps band,a setup band wider than the case's slack)
	$(call expect_failure,flat_timing_hold_band,$(call check_command,scripts/flat_timing.tcl,CHECK_MODE=func CHECK_BANDS='0 $(FLAT_CASE_HOLD_BAND)' $(FLAT_BAND_CASE),$(CHECKS)/tests/flat_timing_hold_band.txt),^FAIL: flat timing func: hold at FF keeps [0-9.]* ps at .* under the $(FLAT_CASE_HOLD_BAND) ps band,a hold band wider than the case's slack)
	$(call expect_failure,flat_timing_no_bands,$(call check_command,scripts/flat_timing.tcl,CHECK_MODE=func $(FLAT_BAND_CASE),$(CHECKS)/tests/flat_timing_no_bands.txt),^FAIL: no setup and hold bands given,no bands given)

# A slice clock behind a chain of 32 buffers must exceed the insertion limit.
INSERTION_CASE = $(call flat_env,tests/cases/insertion_late_clock_slice.v,tests/cases/flat_case_slice.spef, \
                 tests/cases/flat_case_top.v,tests/cases/flat_case_top.spef,tests/cases/flat_case.sdc)

test-insertion: scripts/insertion.tcl scripts/flat_timing.tcl
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,insertion,$(call check_command,scripts/insertion.tcl,CHECK_MODE=func $(INSERTION_CASE),$(CHECKS)/tests/insertion.txt),^FAIL: clock insertion,tests/cases/insertion_late_clock_slice.v)

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------
# The kit models the RVT cells alone. Each flavor gets a renamed copy, the
# primitives are kept once, and flop and latch outputs get 10 ps so that a
# zero-delay clock tree cannot race the data behind it.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS      := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS    := $(CHECKS)/cells/asap7_cells.v

$(CHECK_CELLS): $(KIT_CELLS)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/10ps'; \
	  sed -n '/^primitive/,/^endprimitive/p' $(filter %_SEQ_RVT_TT_220101.v,$^); \
	  for flavor in R L SL; do \
	      sed -n '/^module/,/^endmodule/p' $^ | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g"; \
	  done; } \
	| sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > $@

SRAM_MODELS := $(sort $(wildcard sram/*.sv))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# scan_command LEVEL,NETLISTS,CHAINS,WORK_DIR
# The chains are traced in the netlists first, and the simulation then checks
# each one against its traced length and polarity.
scan_command = mkdir -p $(4) && \
    $(PYTHON) scripts/scan_chains.py $(addprefix --netlist ,$(2)) --top sab_$(1) --chains $(3) \
        --plusargs $(4)/chains.f && \
    { $(call run_netlist_sim,scripts/scan_shift_tb.sv $(2) $(SRAM_MODELS),$(CHECK_CELLS),scan_shift_tb,LEVEL="$(1)",$(4)/chains.f,$(4)/shift.log); \
      status=$$?; \
      grep -v -i -e warning -e '^ *Time:' $(4)/shift.log; \
      [ $$status -eq 0 ] && grep -q '^PASS: $(1) scan shift' $(4)/shift.log; }

SCAN_INPUTS := scripts/scan_chains.py scripts/scan_shift_tb.sv $(SRAM_MODELS) $(CHECK_CELLS)

check-scan-slice: $(SCAN_INPUTS) $(SLICE_NETLIST)
	@$(call scan_command,slice,$(SLICE_NETLIST),8,$(CHECKS)/scan_slice)

check-scan-top: $(SCAN_INPUTS) $(SLICE_NETLIST) $(TOP_NETLIST)
	@$(call scan_command,top,$(SLICE_NETLIST) $(TOP_NETLIST),9,$(CHECKS)/scan_top)

# Chain 3 of the case slice has a flop whose scan enable is tied low, so it
# captures its functional input. In the top case one flop of a top segment
# has lost its clock. The netlist trace passes both.
test-scan-slice: $(SCAN_INPUTS)
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,scan_slice,$(call scan_command,slice,tests/cases/scan_enable_tied_slice.v,8,$(CHECKS)/tests/scan_slice),FAIL: slice scan shift,tests/cases/scan_enable_tied_slice.v)

test-scan-top: $(SCAN_INPUTS)
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,scan_top,$(call scan_command,top,tests/cases/scan_lost_clock_top.v,9,$(CHECKS)/tests/scan_top),FAIL: top scan shift,tests/cases/scan_lost_clock_top.v)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# Activity comes from simulations of the netlists at their latest stage. The
# full load is the bench's workload run (the bench files of
# the top's design file, from the patched copy), and the idle run is the
# design with every flow empty.
BENCH_FILES := $(addprefix $(FUNCTION_SOURCE)/,rtl/common/sab_pkg.sv model/sab_model.sv tb/sab_bench_pkg.sv \
               tb/sab_axis_check.sv tb/sab_ring_master.sv tb/sab_tb.sv)
POWER_DIR   := $(CHECKS)/power
POWER_FILES  = scripts/idle_power.sv $(TOP_NETLIST) $(SLICE_NETLIST) $(SRAM_MODELS)

$(POWER_DIR)/load.vcd: $(BENCH_FILES) $(POWER_FILES) $(CHECK_CELLS)
	@mkdir -p $(@D)
	echo "+test=workload +vcd=$@$(if $(SPEED_SDC), +period_ns=$(BENCH_PERIOD_NS))" > $(@D)/load.f
	$(call run_netlist_sim,$(BENCH_FILES) $(POWER_FILES),$(CHECK_CELLS),sab_tb idle_power_tb,ROLE="load",$(@D)/load.f,$(@D)/load.log)

$(POWER_DIR)/idle.vcd: $(POWER_FILES) $(CHECK_CELLS)
	@mkdir -p $(@D)
	echo "+vcd=$@$(if $(SPEED_SDC), +period_ns=$(BENCH_PERIOD_NS))" > $(@D)/idle.f
	$(call run_netlist_sim,$(POWER_FILES),$(CHECK_CELLS),idle_power_tb,ROLE="idle",$(@D)/idle.f,$(@D)/idle.log)

# power_env LOAD_VCD,LOAD_SCOPE,LOAD_WINDOW,IDLE_VCD,IDLE_SCOPE,IDLE_WINDOW
power_env = CHECK_LOAD_VCD=$(strip $(1)) CHECK_LOAD_SCOPE=$(strip $(2)) CHECK_LOAD_WINDOW="$(3)" \
            CHECK_IDLE_VCD=$(strip $(4)) CHECK_IDLE_SCOPE=$(strip $(5)) CHECK_IDLE_WINDOW="$(6)"

# power_window RUN,LOG: the window's times in ns, as the simulation printed them
power_window = $$(sed -n 's/^window $(1) \(opens\|closes\) at \([0-9.]*\) ns$$/\2/p' $(2) | tr '\n' ' ')

POWER_ENV = $(call power_env,$(POWER_DIR)/load.vcd,sab_tb/dut,$(call power_window,load,$(POWER_DIR)/load.log), \
            $(POWER_DIR)/idle.vcd,idle_power_tb/g_idle/dut,$(call power_window,idle,$(POWER_DIR)/idle.log))

# Release 1.3 targets: at most 12.0% at SS, and no more than release 1.2's
# 8.7% at TT; the specification's limit is 15% at both.
IDLE_POWER_LIMITS ?= TT 8.7 SS 12.0

check-idle-power: $(FLAT_INPUTS) scripts/idle_power.tcl $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd
	@$(call check_command,scripts/idle_power.tcl,CHECK_MODE=func $(FLAT_ENV) $(POWER_ENV) \
	    CHECK_IDLE_LIMITS='$(IDLE_POWER_LIMITS)',$(POWER_DIR)/idle_power.txt)

# Cell power of each level by group, threshold class and role, with the
# slack of the cells that leak, for the power record. It judges nothing.
power-breakdown: $(FLAT_INPUTS) scripts/power_breakdown.tcl $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd
	@$(call check_command,scripts/power_breakdown.tcl,CHECK_MODE=func $(FLAT_ENV) $(POWER_ENV) \
	    CHECK_TABLE=$(POWER_DIR)/breakdown.tsv,$(POWER_DIR)/breakdown.txt)

.PHONY: power-breakdown

# The case's idle dump keeps every slice clock gate open.
IDLE_CASE = $(call flat_env,tests/cases/idle_power_slice.v,tests/cases/flat_case_slice.spef, \
            tests/cases/flat_case_top.v,tests/cases/flat_case_top.spef,tests/cases/flat_case.sdc) \
            $(call power_env,tests/cases/idle_power_load.vcd,bench/dut,10 110,tests/cases/idle_power_gates_open.vcd,bench/dut,10 110)

test-idle-power: scripts/idle_power.tcl scripts/flat_timing.tcl
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,idle_power,$(call check_command,scripts/idle_power.tcl,CHECK_MODE=func $(IDLE_CASE),$(CHECKS)/tests/idle_power.txt),^FAIL: idle power,tests/cases/idle_power_gates_open.vcd)

# ----------------------------------------------------------------------------
# Four-state reset check on the layout
# ----------------------------------------------------------------------------
# The bench of check-fourstate on the final netlists of both levels, with the
# kit's cell models, so that the clock tree, scan flops and repair cells of
# the layout are in the loop.
FOURSTATE_LAYOUT_FILES = scripts/fourstate_tb.sv $(TOP_NETLIST) $(SLICE_NETLIST) $(SRAM_MODELS)

# fourstate_layout_command PLUSARGS,WORK_DIR
fourstate_layout_command = mkdir -p $(2) && echo '$(1)' > $(2)/plusargs.f && \
    { $(call run_netlist_sim,$(FOURSTATE_LAYOUT_FILES),$(CHECK_CELLS),fourstate_tb,,$(2)/plusargs.f,$(2)/check.log); \
      status=$$?; \
      grep -v -i -e warning -e '^ *Time:' $(2)/check.log | tail -3; \
      [ $$status -eq 0 ] && grep -q ' passed, 0 failed$$' $(2)/check.log; }

check-fourstate-layout: $(FOURSTATE_LAYOUT_FILES) $(CHECK_CELLS)
	@$(call fourstate_layout_command,,$(CHECKS)/fourstate_layout)

# A core reset that is never asserted must leave the netlists' outputs
# unknown.
test-fourstate-layout: $(FOURSTATE_LAYOUT_FILES) $(CHECK_CELLS)
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,fourstate_layout,$(call fourstate_layout_command,+core_cycles=0,$(CHECKS)/tests/fourstate_layout),control outputs unknown after reset,the final netlists with a core reset that is never asserted)

.PHONY: check-fourstate-layout test-fourstate-layout

# ----------------------------------------------------------------------------
# Hand-off names
# ----------------------------------------------------------------------------
# Every view of the hand-off folder must carry the product's cell names, and
# no other file may stand beside the views and their logs.
# names_command FOLDER,REPORT
names_command = mkdir -p $(dir $(2)) && \
    { $(PYTHON) scripts/check_handoff_names.py --folder $(1) --suffix '$(HANDOFF_SUFFIX)' \
          --corners '$(VIEW_CORNERS)' > $(2) 2>&1; \
      status=$$?; cat $(2); [ $$status -eq 0 ] && grep -q '^PASS' $(2); }

check-handoff-names: scripts/check_handoff_names.py
	@$(call names_command,$(HANDOFF),$(CHECKS)/handoff_names.txt)

# Each product's test plants the other's name, the 48-flow design's in the
# derivative and the derivative's in the 48-flow design, once as a file name
# beside the right views and once as the cell of a view.
OTHER_SLICE ?= sab_slice$(if $(HANDOFF_SUFFIX),,_f16)
NAMES_CASE  := $(CHECKS)/tests/handoff_names

# names_case NAME: links to every file of the hand-off folder
names_case = rm -rf $(NAMES_CASE)/$(1) && mkdir -p $(NAMES_CASE)/$(1) && \
    ln -s $(abspath $(HANDOFF))/* $(NAMES_CASE)/$(1)/

test-handoff-names: scripts/check_handoff_names.py
	@$(call names_case,file) && \
	    ln -s $(abspath $(HANDOFF))/$(HANDOFF_SLICE)_TT.lib $(NAMES_CASE)/file/$(OTHER_SLICE)_TT.lib
	$(call expect_failure,handoff_names_file,$(call names_command,$(NAMES_CASE)/file,$(NAMES_CASE)/file.txt),file $(OTHER_SLICE)_TT.lib is no view,a slice view named $(OTHER_SLICE)_TT.lib)
	@$(call names_case,cell) && rm $(NAMES_CASE)/cell/$(HANDOFF_SLICE)_TT.lib && \
	    sed 's/cell ("$(HANDOFF_SLICE)")/cell ("$(OTHER_SLICE)")/' $(HANDOFF)/$(HANDOFF_SLICE)_TT.lib \
	    > $(NAMES_CASE)/cell/$(HANDOFF_SLICE)_TT.lib
	$(call expect_failure,handoff_names_cell,$(call names_command,$(NAMES_CASE)/cell,$(NAMES_CASE)/cell.txt),$(HANDOFF_SLICE)_TT.lib names cell $(OTHER_SLICE) instead,a slice view whose cell is $(OTHER_SLICE))

.PHONY: check-handoff-names test-handoff-names

# ----------------------------------------------------------------------------
# Egress trace
# ----------------------------------------------------------------------------
# One egress port's path in flat timing, beside the same path in the top's
# own timing against the slice views (the recovery's final setup report).
TRACE_PORT ?= out0_tdata[170]

trace-egress: $(FLAT_INPUTS) scripts/egress_trace.tcl
	@$(call check_command,scripts/egress_trace.tcl,CHECK_MODE=func $(FLAT_ENV) TRACE_PORT='$(TRACE_PORT)',$(CHECKS)/trace/egress.txt)

.PHONY: trace-egress

# ----------------------------------------------------------------------------
# Drop-in outline and pins
# ----------------------------------------------------------------------------
# A product replaces a release in the chip, so the final outline and every
# pin of both levels must be that release's. The reference is read from the
# release's final DEFs (DROPIN_RELEASE, its build folder): release 2.0's for
# the 64-flow products, release 1.3's for the 48-flow design.
DROPIN_REFERENCE := $(if $(PIN_REFERENCE),$(PIN_REFERENCE),scripts/dropin_f16.json)
DROPIN_RELEASE   ?= build/f16
DROPIN_LABEL     ?= release 2.0
DROPIN_SLICE_DEF ?= $(SLICE_LP)/final/sab_slice.def
DROPIN_TOP_DEF   ?= $(TOP_LP)/final/sab_top.def

dropin-reference: scripts/check_dropin.py
	$(PYTHON) scripts/check_dropin.py reference --release $(DROPIN_RELEASE) --label '$(DROPIN_LABEL)' \
	    --out $(DROPIN_REFERENCE)

# dropin_command SLICE_DEF,TOP_DEF,REPORT
dropin_command = mkdir -p $(dir $(3)) && \
    { $(PYTHON) scripts/check_dropin.py check --reference $(DROPIN_REFERENCE) --slice-def $(1) --top-def $(2) \
          > $(3) 2>&1; \
      status=$$?; cat $(3); [ $$status -eq 0 ] && grep -q '^PASS' $(3); }

check-dropin: scripts/check_dropin.py $(DROPIN_REFERENCE) $(DROPIN_SLICE_DEF) $(DROPIN_TOP_DEF)
	@$(call dropin_command,$(DROPIN_SLICE_DEF),$(DROPIN_TOP_DEF),$(CHECKS)/dropin/dropin.txt)

# Release 2.0's own DEFs must pass. Copies of its slice DEF, one a width step
# (1.35 um) wider and one with idle a track (48 nm) east, must fail. The test
# reads release 2.0's build, so test-checks leaves it out.
DROPIN_CASES         := $(CHECKS)/tests/dropin
DROPIN_RELEASE_SLICE  = $(DROPIN_RELEASE)/sab_slice_lp/final/sab_slice.def
DROPIN_RELEASE_TOP    = $(DROPIN_RELEASE)/sab_top_lp/final/sab_top.def

$(DROPIN_CASES)/wide_slice.def: $(DROPIN_RELEASE_SLICE)
	@mkdir -p $(@D)
	sed 's/^DIEAREA ( 0 0 ) ( 137700 220320 ) ;/DIEAREA ( 0 0 ) ( 139050 220320 ) ;/' $< > $@

$(DROPIN_CASES)/moved_pin_slice.def: $(DROPIN_RELEASE_SLICE)
	@mkdir -p $(@D)
	sed '/^    - idle + NET idle /,/;/ s/PLACED ( 83340 42 ) N/PLACED ( 83388 42 ) N/' $< > $@

test-dropin: scripts/check_dropin.py $(DROPIN_REFERENCE) $(DROPIN_RELEASE_SLICE) $(DROPIN_RELEASE_TOP) \
             $(DROPIN_CASES)/wide_slice.def $(DROPIN_CASES)/moved_pin_slice.def
	@$(call dropin_command,$(DROPIN_RELEASE_SLICE),$(DROPIN_RELEASE_TOP),$(DROPIN_CASES)/release.txt)
	$(call expect_failure,dropin_outline,$(call dropin_command,$(DROPIN_CASES)/wide_slice.def,$(DROPIN_RELEASE_TOP),$(DROPIN_CASES)/wide_slice.txt),^FAIL: drop-in: sab_slice outline is 139.050 x 220.320 um,a slice DEF one width step wider)
	$(call expect_failure,dropin_pin,$(call dropin_command,$(DROPIN_CASES)/moved_pin_slice.def,$(DROPIN_RELEASE_TOP),$(DROPIN_CASES)/moved_pin_slice.txt),^FAIL: drop-in: sab_slice pins moved: idle$$,a slice DEF with idle one track east)

.PHONY: dropin-reference check-dropin test-dropin

# ----------------------------------------------------------------------------
# Pin trace
# ----------------------------------------------------------------------------
# The worst flat setup path through one pin of the hierarchy, for example
# make trace-pin TRACE_PIN=u_slice0/reg_addr[0].
TRACE_PIN ?= u_slice0/out_tready

trace-pin: $(FLAT_INPUTS) scripts/pin_trace.tcl
	@$(call check_command,scripts/pin_trace.tcl,CHECK_MODE=func $(FLAT_ENV) TRACE_PIN='$(TRACE_PIN)',$(CHECKS)/trace/pin.txt)

.PHONY: trace-pin
