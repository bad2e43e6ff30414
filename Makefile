# Saitama-TRIG build: RTL checks, both levels' flows, sign-off and hand-off views
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

# SOURCE DATES
# A stage is redone when an input's content changes, not its date: each make
# run first gives unchanged source files the dates that the build folder's
# manifest holds for them (scripts/source_dates.py).
SOURCE_DATES := $(shell python3 $(ROOT)/scripts/source_dates.py $(ROOT) $(BUILD))

.PHONY: all
all: trig_top-place

-include $(wildcard $(ROOT)/flow/*/Makefile.inc)
include $(ROOT)/scripts/budgets.mk
-include $(ROOT)/scripts/scan.mk
include $(ROOT)/scripts/clock.mk
-include $(ROOT)/scripts/flat.mk
include $(ROOT)/scripts/antenna.mk

# FUNCTION
.PHONY: bench fourstate fourstate-selftest
bench:
	signoff run signoff/trig_top.toml --only lock,design,bench -j 8 --out build/signoff/bench

fourstate:
	scripts/fourstate.sh build/fourstate

# The self-test removes the reset of trig_class in a copy of the RTL and
# expects the four-state run to fail on it.
fourstate-selftest:
	rm -rf build/fourstate-selftest && mkdir -p build/fourstate-selftest/rtl
	cp rtl/*.sv build/fourstate-selftest/rtl/
	patch -s -d build/fourstate-selftest -p1 < tests/cases/fourstate_unreset_trig_class.patch
	if scripts/fourstate.sh build/fourstate-selftest/run build/fourstate-selftest; then \
	  echo "fourstate self-test FAILED: the run passed an unreset trig_class"; exit 1; \
	else \
	  echo "fourstate self-test passed: the run failed the unreset trig_class"; \
	fi

# CI
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command at each
# level and the project's own scripts on the final layouts. A failed check
# does not stop the others, and any failure fails the target at the end.
FINAL_STRIPE := $(BUILD)/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.odb
FINAL_TOP := $(BUILD)/trig_top/results/sky130hd/trig_top/base/6_final.odb

.PHONY: signoff
signoff:
	$(MAKE) pixel_stripe-views
	$(MAKE) trig_top-finish
	$(MAKE) trig_top-sources
	status=0; \
	signoff run signoff/pixel_stripe.toml -j 8 || status=1; \
	signoff run signoff/trig_top.toml -j 8 || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_STRIPE_ODB=$(FINAL_STRIPE) SCAN_TOP_ODB=$(FINAL_TOP) || status=1; \
	$(MAKE) check-budgets BUDGET_ODB=$(FINAL_TOP) BUDGET_SPEF_DIR=$(BUILD)/signoff/trig_top/parasitics || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) antenna-cross || status=1; \
	$(MAKE) antenna-cross-selftest || status=1; \
	exit $$status

# FLOORPLAN CHECK IN CI
# CI stops the top at its floorplan: macros, pins, keep-outs, channels, grid
# and layers are all set there, and placement would add most of an hour.
.PHONY: check-floorplan-ci
check-floorplan-ci: trig_top-floorplan
	$(TOP_ORFS) vars
	CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb $(TOP_CHECK)
	CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb CHECK_TURN=$(TOP_WORK)/check_turned.odb $(TOP_CHECK)
	if CHECK_ODB=$(TOP_WORK)/check_turned.odb $(TOP_CHECK); then \
	  echo "floorplan self-test FAILED: the check passed a turned SRAM"; exit 1; \
	else \
	  echo "floorplan self-test passed: the check failed the turned SRAM"; \
	fi

# HAND-OFF VIEWS
# GDS, abstract, Liberty by corner, netlist, parasitics and constraints of
# each level, from the routed databases and, for the parasitics at each
# corner, from sign-off's extraction, so make signoff comes first. The top's
# abstract gets antenna values by the partition's procedure.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: pixel_stripe-views
	mkdir -p $(HANDOFF)
	cp $(STRIPE_VIEWS)/pixel_stripe.lef $(STRIPE_VIEWS)/pixel_stripe_*.lib $(HANDOFF)/
	for ext in gds v spef sdc; do \
	  cp $(STRIPE_RESULTS)/6_final.$$ext $(HANDOFF)/pixel_stripe.$$ext || exit 1; \
	done
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(HANDOFF) ABSTRACT_SOURCE=6_final || exit 1; \
	done
	openroad -python -no_init -exit $(ROOT)/flow/common/antenna_diff.py $(TOP_RESULTS)/6_final.odb $(HANDOFF)/trig_top_diff.txt
	python3 $(ROOT)/flow/common/antenna_lef.py $(TOP_RESULTS)/trig_top.lef $(HANDOFF)/trig_top.lef $(HANDOFF)/trig_top_diff.txt
	for ext in gds v spef sdc; do \
	  cp $(TOP_RESULTS)/6_final.$$ext $(HANDOFF)/trig_top.$$ext || exit 1; \
	done
	# Sign-off's own extraction at each corner, and the SDC of each mode.
	for level in pixel_stripe trig_top; do \
	  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	# The mode files source their shared parts through CONSTRAINTS_DIR.
	mkdir -p $(HANDOFF)/constraints
	cp $(ROOT)/constraints/*.sdc $(ROOT)/constraints/*.tcl $(HANDOFF)/constraints/
