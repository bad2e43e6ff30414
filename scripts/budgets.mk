# PARTITION PORT BUDGETS
# The placed top is checked against the partition's budget table in func
# mode, the late side at the slow corner and the early side at the fast one.
# The check reads the placed database as it stands and never starts the
# flow, so a missing database fails it (trig_top-place builds one).
BUDGET_WORK ?= $(BUILD)/budgets
BUDGET_ODB ?= $(TOP_RESULTS)/3_place.odb
BUDGET_CHECK = BUDGET_ODB=$(BUDGET_ODB) openroad -no_init -no_splash -threads 3 -exit $(ROOT)/scripts/check_budgets.tcl
BUDGET_TIGHT := $(ROOT)/tests/cases/pixel_stripe_budget_tightened.tcl

.PHONY: check-budgets check-budgets-selftest
check-budgets:
	mkdir -p $(BUDGET_WORK)
	status=0; \
	for corner in slow fast; do \
	  BUDGET_CORNER=$$corner $(BUDGET_CHECK) > $(BUDGET_WORK)/$$corner.log 2>&1 || status=1; \
	  cat $(BUDGET_WORK)/$$corner.log; \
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
