# ============================================================================
# budgets.mk  Slice port budgets against flat timing
# ============================================================================

.PHONY: check-port-budgets test-port-budgets

checks: check-port-budgets
test-checks: test-port-budgets

BUDGET_SDC := constraints/sab_slice.sdc

# Flat design at SS against the slice budgets
check-port-budgets: $(FLAT_INPUTS) $(BUDGET_SDC) scripts/port_budgets.tcl
	@$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func $(FLAT_ENV) CHECK_SLICE_SDC=$(BUDGET_SDC),$(CHECKS)/budgets/port_budgets.txt)

# The case slices are chained, so each q drives the next slice's d. The case
# budget on q is below what that link uses, while d keeps room.
BUDGET_CASE = $(call flat_env,tests/cases/idle_power_slice.v,tests/cases/flat_case_slice.spef, \
              tests/cases/flat_case_top.v,tests/cases/flat_case_top.spef,tests/cases/flat_case.sdc) \
              CHECK_SLICE_SDC=tests/cases/port_budgets_tight.sdc

test-port-budgets: scripts/port_budgets.tcl scripts/flat_timing.tcl tests/cases/port_budgets_tight.sdc
	@mkdir -p $(CHECKS)/tests
	$(call expect_failure,port_budgets,$(call check_command,scripts/port_budgets.tcl,CHECK_MODE=func $(BUDGET_CASE),$(CHECKS)/tests/port_budgets.txt),^FAIL: port budgets: q uses [0-9.]* ps over its budget at u_slice[0-3]/q$$,tests/cases/port_budgets_tight.sdc)
