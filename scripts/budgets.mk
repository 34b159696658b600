# ============================================================================
# budgets.mk  Slice port budgets against flat timing
# ============================================================================

.PHONY: check-port-budgets test-port-budgets

checks: check-port-budgets
test-checks: test-port-budgets

BUDGET_SDC   := constraints/sab_slice.sdc
BUDGET_MODES := func shift

# budget_report MODE: func keeps the plain name
budget_report = $(CHECKS)/budgets/port_budgets$(if $(filter-out func,$(1)),_$(1)).txt

# Flat design at SS against the slice budgets, every mode in turn. A speed
# grade's settings file (SPEED_SDC) is read ahead of the budgets. Every group
# keeps the guard band inside its budget (ps, maximum side).
BUDGET_GUARD ?= 10

check-port-budgets: $(FLAT_INPUTS) $(BUDGET_SDC) $(SPEED_SDC) scripts/port_budgets.tcl
	@status=0; \
	$(foreach mode,$(BUDGET_MODES), \
	    $(call check_command,scripts/port_budgets.tcl,CHECK_MODE=$(mode) $(FLAT_ENV) CHECK_SLICE_SDC=$(BUDGET_SDC) CHECK_BUDGET_GUARD=$(BUDGET_GUARD),$(call budget_report,$(mode))) \
	        || status=1;) \
	exit $$status

# The case slices are chained, so each q drives the next slice's d. The case
# budget on q is below what that link uses, while d keeps room. The shift
# case holds q within its func budget and below its use in shift alone. The
# hold case asks of d a minimum that its earliest arrival meets at SS and
# misses at FF. The speed case passes alone and fails once its settings file
# sets q's budget below its use. The guard case keeps q about 5 ps inside its
# budget: it passes with no guard band and fails with the 10 ps one.
BUDGET_CASE_FLAT = $(call flat_env,tests/cases/idle_power_slice.v,tests/cases/flat_case_slice.spef, \
                   tests/cases/flat_case_top.v,tests/cases/flat_case_top.spef,tests/cases/flat_case.sdc) \
                   CHECK_BUDGET_GUARD=0
BUDGET_CASE       = $(BUDGET_CASE_FLAT) CHECK_SLICE_SDC=tests/cases/port_budgets_tight.sdc
BUDGET_SHIFT_CASE = $(BUDGET_CASE_FLAT) CHECK_SLICE_SDC=tests/cases/port_budgets_tight_shift.sdc
BUDGET_HOLD_CASE  = $(BUDGET_CASE_FLAT) CHECK_SLICE_SDC=tests/cases/port_budgets_hold.sdc
BUDGET_SPEED_CASE = $(BUDGET_CASE_FLAT) CHECK_SLICE_SDC=tests/cases/port_budgets_speed_slice.sdc
BUDGET_GUARD_CASE = $(BUDGET_CASE_FLAT) CHECK_SLICE_SDC=tests/cases/port_budgets_guard.sdc

test-port-budgets: scripts/port_budgets.tcl scripts/flat_timing.tcl tests/cases/port_budgets_tight.sdc \
                   tests/cases/port_budgets_tight_shift.sdc tests/cases/port_budgets_hold.sdc \
                   tests/cases/port_budgets_speed_slice.sdc tests/cases/port_budgets_speed.sdc \
                   tests/cases/port_budgets_guard.sdc
	@mkdir -p $(CHECKS)/tests
	@{ $(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func $(BUDGET_GUARD_CASE),$(CHECKS)/tests/port_budgets_guard_none.txt); } \
	    > $(CHECKS)/tests/port_budgets_guard_none.out 2>&1 || \
	    { cat $(CHECKS)/tests/port_budgets_guard_none.out; echo "port_budgets_guard: the case fails without a guard band"; exit 1; }
	$(call expect_failure,port_budgets_guard,$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func $(BUDGET_GUARD_CASE) CHECK_BUDGET_GUARD=10,$(CHECKS)/tests/port_budgets_guard.txt),^FAIL: port budgets: q keeps [0-9.]* ps inside its budget at u_slice[0-3]/q under the 10 ps guard band$$,tests/cases/port_budgets_guard.sdc under the 10 ps guard band)
	$(call expect_failure,port_budgets,$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func $(BUDGET_CASE),$(CHECKS)/tests/port_budgets.txt),^FAIL: port budgets: q uses [0-9.]* ps over its budget at u_slice[0-3]/q$$,tests/cases/port_budgets_tight.sdc)
	$(call expect_failure,port_budgets_shift,$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=shift $(BUDGET_SHIFT_CASE),$(CHECKS)/tests/port_budgets_shift.txt),^FAIL: shift port budgets: q uses [0-9.]* ps over its budget at u_slice[0-3]/q$$,tests/cases/port_budgets_tight_shift.sdc)
	$(call expect_failure,port_budgets_hold,$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func $(BUDGET_HOLD_CASE),$(CHECKS)/tests/port_budgets_hold.txt),^FAIL: port budgets: d uses [0-9.]* ps under its minimum budget at FF at u_slice[0-3]/d$$,tests/cases/port_budgets_hold.sdc)
	@{ $(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func SPEED_SDC= $(BUDGET_SPEED_CASE),$(CHECKS)/tests/port_budgets_speed_alone.txt); } \
	    > $(CHECKS)/tests/port_budgets_speed_alone.out 2>&1 || \
	    { cat $(CHECKS)/tests/port_budgets_speed_alone.out; echo "port_budgets_speed: the case fails without its settings file"; exit 1; }
	$(call expect_failure,port_budgets_speed,$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func SPEED_SDC=tests/cases/port_budgets_speed.sdc $(BUDGET_SPEED_CASE),$(CHECKS)/tests/port_budgets_speed.txt),^FAIL: port budgets: q uses [0-9.]* ps over its budget at u_slice[0-3]/q$$,tests/cases/port_budgets_speed.sdc)
