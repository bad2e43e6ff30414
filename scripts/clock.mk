# CLOCK TREE AND UTILIZATION
# Every level, corner and mode of the final layout, one corner a session. The
# top takes each partition's arrival from flat timing at the same corner and
# mode (build/flat/MODE_CORNER/arrivals.txt), so make flat-timing runs first.
CLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLOCK_OUT ?= $(CLOCK_ROOT)/build/clock
CLOCK_STRIPE_ODB ?= $(CLOCK_ROOT)/build/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.odb
CLOCK_TOP_ODB ?= $(CLOCK_ROOT)/build/trig_top/results/sky130hd/trig_top/base/6_final.odb
CLOCK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CLOCK_REPORT = $(CLOCK_OPENROAD) $(CLOCK_ROOT)/scripts/clock_report.tcl
UTILIZATION_REPORT = $(CLOCK_OPENROAD) $(CLOCK_ROOT)/scripts/utilization.tcl

.PHONY: clock-report clock-report-selftest utilization utilization-selftest

clock-report:
	mkdir -p $(CLOCK_OUT)
	@echo "level corner mode: verdict, then clock, sinks, insertion min, median, mean, max and skew in ns"
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    for level in pixel_stripe trig_top; do \
	      odb=$(CLOCK_STRIPE_ODB); [ $$level = trig_top ] && odb=$(CLOCK_TOP_ODB); \
	      log=$(CLOCK_OUT)/$${level}_$${corner}_$$mode.log; \
	      CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$$odb CLOCK_OUT=$(CLOCK_OUT) \
	        $(CLOCK_REPORT) > $$log 2>&1 || status=1; \
	      echo "$$level $$corner $$mode: $$(grep -E '^(Summary|Clock check could not run)' $$log), $$(tail -1 $$log)"; \
	      grep -E '^(core_clk|port_clk) +[0-9]| clock pins, worst ' $$log; \
	    done; \
	  done; \
	done; \
	exit $$status

# The self-test reads limits that no tree can meet and expects every check of
# both levels to fail, so a crash or a skipped check does not pass it, and
# gives the top a flat-timing arrivals file with a line that does not parse,
# which must stop the report. A third case weakens one leaf of the top's tree
# so that its register clock pins stand between the top's clock-path limit
# (0.24 ns) and the design-wide max_transition (1.5 ns) at ss, and expects
# the slew check to fail with the clock-path limit applied.
CLOCK_SELFTEST := $(CLOCK_OUT)/selftest
CLOCK_TIGHT := $(CLOCK_ROOT)/tests/cases/clock_limits_tightened.env
CLOCK_WEAK_LEAF := $(CLOCK_ROOT)/tests/cases/clock_slew_weak_leaf.tcl

clock-report-selftest:
	mkdir -p $(CLOCK_SELFTEST)
	set -a; . $(CLOCK_TIGHT); set +a; \
	for level in pixel_stripe trig_top; do \
	  odb=$(CLOCK_STRIPE_ODB); [ $$level = trig_top ] && odb=$(CLOCK_TOP_ODB); \
	  log=$(CLOCK_SELFTEST)/$${level}_slow_func.log; \
	  if CLOCK_LEVEL=$$level CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_ODB=$$odb CLOCK_OUT=$(CLOCK_SELFTEST) \
	    $(CLOCK_REPORT) > $$log 2>&1; then \
	    echo "clock self-test FAILED: the $$level report passed the tightened limits"; exit 1; \
	  fi; \
	  if ! grep -Eq '^Summary: ([1-9][0-9]*) checks, \1 failing' $$log; then \
	    grep -E '^(Summary|Clock check could not run)' $$log; \
	    echo "clock self-test FAILED: the $$level report did not fail every check on the tightened limits"; exit 1; \
	  fi; \
	  echo "clock self-test passed for $$level: $$(grep '^Summary' $$log)"; \
	done
	printf 'top 4589 5.6621 5.0188 6.2746\nu_stripe0 6473 not-a-number 5.2109 5.8213\n' > $(CLOCK_SELFTEST)/arrivals_broken.txt
	log=$(CLOCK_SELFTEST)/trig_top_broken_arrivals.log; \
	if CLOCK_LEVEL=trig_top CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_ODB=$(CLOCK_TOP_ODB) CLOCK_OUT=$(CLOCK_SELFTEST) \
	  CLOCK_FLAT_ARRIVALS=$(CLOCK_SELFTEST)/arrivals_broken.txt $(CLOCK_REPORT) > $$log 2>&1; then \
	  echo "clock self-test FAILED: the top report passed a broken arrivals file"; exit 1; \
	fi; \
	if ! grep -q '^Clock check could not run: .*does not parse' $$log; then \
	  tail -3 $$log; echo "clock self-test FAILED: the broken arrivals file did not stop the report"; exit 1; \
	fi; \
	echo "clock self-test passed: $$(grep '^Clock check could not run' $$log)"
	log=$(CLOCK_SELFTEST)/trig_top_weak_leaf.log; \
	if CLOCK_LEVEL=trig_top CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_ODB=$(CLOCK_TOP_ODB) CLOCK_OUT=$(CLOCK_SELFTEST) \
	  CLOCK_EDIT_TCL=$(CLOCK_WEAK_LEAF) $(CLOCK_REPORT) > $$log 2>&1; then \
	  echo "clock self-test FAILED: the top report passed a weakened leaf"; exit 1; \
	fi; \
	if ! grep -q '^Test input: .*worst slew of its' $$log; then \
	  tail -3 $$log; echo "clock self-test FAILED: the leaf was not weakened"; exit 1; \
	fi; \
	if ! grep -Eq '^clock pins above the slew limit +[1-9][0-9]* +0  FAIL$$' $$log; then \
	  grep -E '^(clock pins above|Limit |Clock check could not run)' $$log; \
	  echo "clock self-test FAILED: the slew check did not fail on the weakened leaf"; exit 1; \
	fi; \
	if ! awk '/ clock pins, worst / { found = 1; if ($$10 + 0 < 0.2399 || $$10 + 0 > 0.2401 || $$5 + 0 >= 1.5 || $$5 + 0 <= $$10 + 0) bad = 1 } \
	  END { exit !(found && !bad) }' $$log; then \
	  grep ' clock pins, worst ' $$log; \
	  echo "clock self-test FAILED: the weakened leaf was not judged by the 0.24 ns clock-path limit below 1.5 ns"; exit 1; \
	fi; \
	echo "clock self-test passed: $$(grep ' clock pins, worst ' $$log)"

# Utilization is judged where it starts, on the floorplan with its scan flops,
# and reported on the final layout.
CLOCK_STRIPE_START ?= $(CLOCK_ROOT)/build/pixel_stripe/results/sky130hd/pixel_stripe/base/2_floorplan.odb
CLOCK_TOP_START ?= $(CLOCK_ROOT)/build/trig_top/results/sky130hd/trig_top/base/2_floorplan.odb

utilization:
	mkdir -p $(CLOCK_OUT)
	status=0; \
	for level in pixel_stripe trig_top; do \
	  start=$(CLOCK_STRIPE_START); odb=$(CLOCK_STRIPE_ODB); \
	  [ $$level = trig_top ] && start=$(CLOCK_TOP_START) && odb=$(CLOCK_TOP_ODB); \
	  log=$(CLOCK_OUT)/utilization_$$level.log; \
	  UTILIZATION_LEVEL=$$level UTILIZATION_ODB=$$start UTILIZATION_STAGE=start $(UTILIZATION_REPORT) > $$log 2>&1 || status=1; \
	  UTILIZATION_LEVEL=$$level UTILIZATION_ODB=$$odb $(UTILIZATION_REPORT) >> $$log 2>&1 || status=1; \
	  grep -E '^(Utilization of|Checked|Reported|Result|Utilization check)' $$log; \
	done; \
	exit $$status

# The self-test reads an outline whose targets no layout can meet and expects
# both levels to be measured and to fail.
UTILIZATION_TIGHT := $(CLOCK_ROOT)/tests/cases/utilization_outline_tightened.mk

utilization-selftest:
	mkdir -p $(CLOCK_SELFTEST)
	for level in pixel_stripe trig_top; do \
	  log=$(CLOCK_SELFTEST)/utilization_$$level.log; \
	  start=$(CLOCK_STRIPE_START); [ $$level = trig_top ] && start=$(CLOCK_TOP_START); \
	  if UTILIZATION_LEVEL=$$level UTILIZATION_ODB=$$start UTILIZATION_STAGE=start UTILIZATION_OUTLINE=$(UTILIZATION_TIGHT) \
	    $(UTILIZATION_REPORT) > $$log 2>&1; then \
	    echo "utilization self-test FAILED: $$level passed the tightened targets"; exit 1; \
	  fi; \
	  if ! grep -q '^Checked: ' $$log; then \
	    tail -3 $$log; \
	    echo "utilization self-test FAILED: $$level was not measured"; exit 1; \
	  fi; \
	  echo "utilization self-test passed for $$level: $$(grep '^Checked: ' $$log)"; \
	done
