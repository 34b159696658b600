# ============================================================================
# bench.mk  Bench runs of the derivative's copies outside sign-off
# ============================================================================

.PHONY: bench-fourstate bench-fourstate-12 bench-compiled bench-compiled-12 \
        test-far-past-mutant

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One word per run, with the plusargs of a run joined by commas, in the order
# of the design's plusargs list. The period of the first clock is added last,
# as sign-off adds it.
BENCH_RUNS ?= +test=workload,+then=every_flow +test=latency +test=ready,+then=empty_last \
              +test=release,+then=ring_full +test=small,+then=past_behind \
              +test=large,+then=max_packet +test=unwrap,+then=table_bits +test=tags,+then=far_past \
              +test=registers,+then=last_registers +test=core_reset +test=ring_reset,+then=ring_slots \
              +test=flows,+then=high_flows
BENCH_PERIOD_NS ?= 1.0
BENCH_TOP       := sab_tb

BENCH_SOURCES := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                 model/sab_model.sv tb/sab_bench_pkg.sv tb/sab_axis_check.sv \
                 tb/sab_ring_master.sv tb/sab_tb.sv
bench_files = $(addprefix $(1)/,$(BENCH_SOURCES)) $(sort $(wildcard sram/*.sv))

BENCH := $(BUILD)/bench

# ----------------------------------------------------------------------------
# Run loop
# ----------------------------------------------------------------------------
# run_bench_all RUN_HOOK,SIM,LOG_DIR
# Every run gets a log of its own and passes only with BENCH PASS as its last
# line, no BENCH FAIL before it and no failed assertion of the RTL. A run that
# does not start fails too.
define run_bench_all
	@rm -rf $(3); mkdir -p $(3)
	@passed=0; failed=0; index=0; \
	for run in $(BENCH_RUNS); do \
	    index=$$((index + 1)); \
	    plusargs="$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS)"; \
	    log=$(3)/$$(printf '%02d' $$index)_$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(call $(1),$(2),$(BENCH_TOP),$$plusargs,$$log); \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	    if [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	       && ! grep -Eq '$(BENCH_ASSERTION_MESSAGE)' $$log; then \
	        verdict=pass; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-4s %6s s  %s\n' $$verdict $$seconds "$$run" | tee -a $(3)/summary.txt; \
	done; \
	echo "bench: $$passed passed, $$failed failed" | tee -a $(3)/summary.txt; \
	[ $$failed -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
bench-fourstate: $(VARIANT_SOURCE)/applied
	$(call run_bench_all,run_bench_fourstate,$(call bench_files,$(VARIANT_SOURCE)),$(BENCH)/fourstate)

bench-fourstate-12: $(VARIANT_SOURCE_12)/applied
	$(call run_bench_all,run_bench_fourstate,$(call bench_files,$(VARIANT_SOURCE_12)),$(BENCH)/fourstate-12)

# ----------------------------------------------------------------------------
# Compiled runs
# ----------------------------------------------------------------------------
# The model is built once per copy, and every run starts the same binary.
$(BENCH)/compiled/model.done: $(VARIANT_SOURCE)/applied
	@rm -rf $(BENCH)/compiled/model; mkdir -p $(BENCH)/compiled
	$(call build_bench_compiled,$(call bench_files,$(VARIANT_SOURCE)),$(BENCH_TOP),$(BENCH)/compiled/model)
	@touch $@

$(BENCH)/compiled-12/model.done: $(VARIANT_SOURCE_12)/applied
	@rm -rf $(BENCH)/compiled-12/model; mkdir -p $(BENCH)/compiled-12
	$(call build_bench_compiled,$(call bench_files,$(VARIANT_SOURCE_12)),$(BENCH_TOP),$(BENCH)/compiled-12/model)
	@touch $@

bench-compiled: $(BENCH)/compiled/model.done
	$(call run_bench_all,run_bench_compiled,$(BENCH)/compiled/model,$(BENCH)/compiled/runs)

bench-compiled-12: $(BENCH)/compiled-12/model.done
	$(call run_bench_all,run_bench_compiled,$(BENCH)/compiled-12/model,$(BENCH)/compiled-12/runs)

# ----------------------------------------------------------------------------
# Far-past mutant
# ----------------------------------------------------------------------------
# A copy with one bit of the far-past term stuck must fail the runs below,
# each at a bench check that names the far-past case. A run that ends
# without the bench's closing BENCH FAIL line crashed and does not count.
MUTANT_PATCH   := variants/f16/faults/far_past_mutant.patch
MUTANT_SOURCE  := $(BENCH)/far_past_mutant/source
MUTANT_RUNS    := +test=small,+then=past_behind +test=tags,+then=far_past
MUTANT_MESSAGE := BENCH FAIL cycle [0-9]*: .*(behind a discard|no packet expected|, saw serial)

$(MUTANT_SOURCE)/applied: $(VARIANT_SOURCE)/applied $(MUTANT_PATCH)
	@rm -rf $(MUTANT_SOURCE); mkdir -p $(MUTANT_SOURCE)
	cp -a $(VARIANT_SOURCE)/rtl $(VARIANT_SOURCE)/model $(VARIANT_SOURCE)/tb $(MUTANT_SOURCE)/
	patch -p1 -s -d $(MUTANT_SOURCE) < $(MUTANT_PATCH)
	@touch $@

# expect_far_past_failure SOURCE,LOG_DIR,NAME
define expect_far_past_failure
	@mkdir -p $(2)
	@caught=0; missed=0; \
	for run in $(MUTANT_RUNS); do \
	    log=$(2)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	    $(call run_bench_fourstate,$(call bench_files,$(1)),$(BENCH_TOP),$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS),$$log); \
	    if grep -Eq "$(MUTANT_MESSAGE)" $$log && grep -q "^BENCH FAIL .*: [0-9]* errors" $$log; then \
	        caught=$$((caught + 1)); \
	        echo "caught  $$run: $$(grep -E -m 1 "$(MUTANT_MESSAGE)" $$log)"; \
	    else \
	        missed=$$((missed + 1)); \
	        echo "missed  $$run: $$(tail -n 1 $$log)"; \
	    fi; \
	done; \
	echo "$(3): $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]
endef

test-far-past-mutant: $(MUTANT_SOURCE)/applied
	$(call expect_far_past_failure,$(MUTANT_SOURCE),$(BENCH)/far_past_mutant,far-past mutant)

# ----------------------------------------------------------------------------
# Copy without the far-past RTL
# ----------------------------------------------------------------------------
# The 16-flow copy without the RTL patch of release 1.2 holds the timestamp
# unit of release 1.1. The same runs must fail on it, which shows that the
# derivative's RTL carries the far-past term from the patched copy.
UNPATCHED_SOURCE  := $(BENCH)/without_far_past/source
UNPATCHED_PATCHES := $(filter-out eco/rtl.patch,$(VARIANT_PATCHES))

$(UNPATCHED_SOURCE)/applied: $(VARIANT_SOURCE)/applied
	@rm -rf $(UNPATCHED_SOURCE); mkdir -p $(UNPATCHED_SOURCE)
	cp -a rtl model tb $(UNPATCHED_SOURCE)/
	for patch in $(UNPATCHED_PATCHES); do \
	    patch -p1 -s -d $(UNPATCHED_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

test-far-past-source: $(UNPATCHED_SOURCE)/applied
	$(call expect_far_past_failure,$(UNPATCHED_SOURCE),$(BENCH)/without_far_past,copy without the far-past RTL)

.PHONY: test-far-past-source

# ----------------------------------------------------------------------------
# Copy without the RTL repairs
# ----------------------------------------------------------------------------
# The copy with the repaired model and bench but the RTL as it was must fail
# each run that tests a repair, at the bench check that names it: a starved
# ring access, the table's high bits read as 0, and a word of the region kept
# after an empty last word.
UNREPAIRED_SOURCE   := $(BENCH)/without_repairs/source
UNREPAIRED_PATCHES  := $(filter-out $(REPAIR_RTL_PATCH),$(VARIANT_PATCHES))
REPAIR_CASES        := ring_reset,ring_slots unwrap,table_bits ready,empty_last
REPAIR_MESSAGE_ring_slots := BENCH FAIL cycle [0-9]*: .* answered [0-9]* ring cycles after its request, limit 64
REPAIR_MESSAGE_table_bits := BENCH FAIL cycle [0-9]*: MAP_HIGH\(88\) at 0x08b1 reads 0x000789a1, expected 0x185789a1
REPAIR_MESSAGE_empty_last := BENCH FAIL cycle [0-9]*: DROPS of flow [0-9]* at 0x[0-9a-f]* reads 0x00000001, expected 0x00000000

$(UNREPAIRED_SOURCE)/applied: $(VARIANT_SOURCE)/applied
	@rm -rf $(UNREPAIRED_SOURCE); mkdir -p $(UNREPAIRED_SOURCE)
	cp -a rtl model tb $(UNREPAIRED_SOURCE)/
	for patch in $(UNREPAIRED_PATCHES); do \
	    patch -p1 -s -d $(UNREPAIRED_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

test-repairs-source: $(UNREPAIRED_SOURCE)/applied
	@mkdir -p $(BENCH)/without_repairs
	@caught=0; missed=0; \
	for case in $(REPAIR_CASES); do \
	    test=$${case%%,*}; part=$${case#*,}; \
	    log=$(BENCH)/without_repairs/$$test-$$part.log; \
	    $(call run_bench_fourstate,$(call bench_files,$(UNREPAIRED_SOURCE)),$(BENCH_TOP),+test=$$test +then=$$part +period_ns=$(BENCH_PERIOD_NS),$$log); \
	    case $$part in \
	        ring_slots) message='$(REPAIR_MESSAGE_ring_slots)';; \
	        table_bits) message='$(REPAIR_MESSAGE_table_bits)';; \
	        *)          message='$(REPAIR_MESSAGE_empty_last)';; \
	    esac; \
	    if grep -Eq "$$message" $$log && grep -q "^BENCH FAIL .*: [0-9]* errors" $$log; then \
	        caught=$$((caught + 1)); \
	        echo "caught  +test=$$test +then=$$part: $$(grep -E -m 1 "$$message" $$log)"; \
	    else \
	        missed=$$((missed + 1)); \
	        echo "missed  +test=$$test +then=$$part: $$(tail -n 1 $$log)"; \
	    fi; \
	done; \
	echo "copy without the RTL repairs: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

.PHONY: test-repairs-source

# ----------------------------------------------------------------------------
# Pass rule on a failed assertion
# ----------------------------------------------------------------------------
# A copy whose synchronizers carry an assertion that fails at every edge,
# while the function stands, must fail its run through the assertion alone:
# its log ends in BENCH PASS and holds the failed assertion.
ASSERTION_FAULT  := variants/f16g11/faults/assertion_fault.patch
ASSERTION_SOURCE := $(BENCH)/assertion_fault/source
ASSERTION_RUNS   := $(BENCH)/assertion_fault/runs

$(ASSERTION_SOURCE)/applied: $(VARIANT_SOURCE)/applied $(ASSERTION_FAULT)
	@rm -rf $(ASSERTION_SOURCE); mkdir -p $(ASSERTION_SOURCE)
	cp -a $(VARIANT_SOURCE)/rtl $(VARIANT_SOURCE)/model $(VARIANT_SOURCE)/tb $(ASSERTION_SOURCE)/
	patch -p1 -s -d $(ASSERTION_SOURCE) < $(ASSERTION_FAULT)
	@touch $@

bench-assertion-fault: BENCH_RUNS := +test=unwrap
bench-assertion-fault: $(ASSERTION_SOURCE)/applied
	$(call run_bench_all,run_bench_fourstate,$(call bench_files,$(ASSERTION_SOURCE)),$(ASSERTION_RUNS))

test-bench-assertion: $(ASSERTION_SOURCE)/applied
	@if $(MAKE) --no-print-directory bench-assertion-fault > $(BENCH)/assertion_fault.log 2>&1; then \
	    echo "bench passed a run whose assertion failed"; exit 1; \
	fi
	@log=$$(ls $(ASSERTION_RUNS)/*.log | head -n 1); \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && grep -Eq '$(BENCH_ASSERTION_MESSAGE)' $$log; then \
	    echo "bench run fails on a failed assertion alone: $$(grep -Em 1 '$(BENCH_ASSERTION_MESSAGE)' $$log)"; \
	else \
	    echo "the faulty copy failed for another reason: $$(tail -n 1 $$log)"; exit 1; \
	fi

.PHONY: bench-assertion-fault test-bench-assertion

# ----------------------------------------------------------------------------
# One more egress stage
# ----------------------------------------------------------------------------
# The speed grade's release latency is 9 cycles, the limit. A copy with a
# second register slice in series on egress 0 must fail the latency run at
# its design check, with heads of slice 0 leaving 10 cycles after they were
# due.
STAGE_FAULT   := variants/f16g11/faults/extra_stage.patch
STAGE_SOURCE  := $(BENCH)/extra_stage/source
STAGE_MESSAGE := BENCH FAIL cycle [0-9]*: egress 0: .* left 10 cycles after it was due, 9 by design

$(STAGE_SOURCE)/applied: $(VARIANT_SOURCE)/applied $(STAGE_FAULT)
	@rm -rf $(STAGE_SOURCE); mkdir -p $(STAGE_SOURCE)
	cp -a $(VARIANT_SOURCE)/rtl $(VARIANT_SOURCE)/model $(VARIANT_SOURCE)/tb $(STAGE_SOURCE)/
	patch -p1 -s -d $(STAGE_SOURCE) < $(STAGE_FAULT)
	@touch $@

test-latency-stage: $(STAGE_SOURCE)/applied
	@mkdir -p $(BENCH)/extra_stage
	@log=$(BENCH)/extra_stage/latency.log; \
	$(call run_bench_fourstate,$(call bench_files,$(STAGE_SOURCE)),$(BENCH_TOP),+test=latency +period_ns=$(BENCH_PERIOD_NS),$$log); \
	if grep -Eq "$(STAGE_MESSAGE)" $$log && grep -q "^BENCH FAIL .*: [0-9]* errors" $$log; then \
	    echo "caught  +test=latency: $$(grep -E -m 1 "$(STAGE_MESSAGE)" $$log)"; \
	else \
	    echo "missed  +test=latency: $$(tail -n 1 $$log)"; exit 1; \
	fi

.PHONY: test-latency-stage
