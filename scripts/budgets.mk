# PARTITION PORT BUDGETS
# The top is checked against the partition's budget table in each mode, the
# late side at the slow corner and the early side at the fast one.
# The check reads the placed database as it stands and never starts the
# flow, so a missing database fails it (trig_top-place builds one).
BUDGET_WORK ?= $(BUILD)/budgets
BUDGET_ODB ?= $(TOP_RESULTS)/3_place.odb
# Both modes by default. BUDGET_SPEF_DIR names a folder of SPEF by corner
# (make signoff passes sign-off's extraction of the final top); left empty,
# the wires are estimated from the placement.
BUDGET_MODES ?= func shift
BUDGET_SPEF_DIR ?=
BUDGET_CHECK = BUDGET_ODB=$(BUDGET_ODB) openroad -no_init -no_splash -threads 3 -exit $(ROOT)/scripts/check_budgets.tcl
BUDGET_TIGHT := $(ROOT)/tests/cases/pixel_stripe_budget_tightened.tcl

.PHONY: check-budgets check-budgets-selftest
check-budgets:
	mkdir -p $(BUDGET_WORK)
	status=0; \
	for mode in $(BUDGET_MODES); do \
	  for corner in slow fast; do \
	    BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_SPEF_DIR=$(BUDGET_SPEF_DIR) \
	      $(BUDGET_CHECK) > $(BUDGET_WORK)/$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(BUDGET_WORK)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# The self-test reads a table that no placement can meet and expects every
# timed port to fail at both corners, so a crash or a skipped port does not
# pass it.
check-budgets-selftest:
	mkdir -p $(BUDGET_WORK)
	for corner in slow fast; do \
	  log=$(BUDGET_WORK)/selftest_$$corner.log; \
	  if BUDGET_CORNER=$$corner BUDGET_TABLE=$(BUDGET_TIGHT) $(BUDGET_CHECK) > $$log 2>&1; then \
	    echo "budget self-test FAILED: the $$corner check passed the tightened table"; exit 1; \
	  fi; \
	  if ! grep -Eq '^Summary: ([1-9][0-9]*) timed, \1 failing, [0-9]+ constant, 0 not found' $$log; then \
	    grep '^Summary' $$log; \
	    echo "budget self-test FAILED: the $$corner check did not fail every port on the tightened table"; exit 1; \
	  fi; \
	  echo "budget self-test passed at the $$corner corner: $$(grep '^Summary' $$log)"; \
	done
