# FLAT TIMING
# Both levels' routed netlists and parasitics, linked into one design and
# timed in each mode at each corner against the top's SDC.
FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_OUT ?= $(FLAT_ROOT)/build/flat
FLAT_TIMING := sta -no_init -no_splash -threads 2 -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

# A pair passes only on its own PASS line, so a crash after a clean exit code
# does not pass it, and the last run's summary is removed first.
define flat_pair
mkdir -p $(FLAT_OUT)/$(1); \
rm -f $(FLAT_OUT)/$(1)/summary.txt; \
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_OUT) $(FLAT_TIMING) > $(FLAT_OUT)/$(1)/sta.log 2>&1; \
result=$$?; \
if [ -f $(FLAT_OUT)/$(1)/summary.txt ]; then cat $(FLAT_OUT)/$(1)/summary.txt; else tail -20 $(FLAT_OUT)/$(1)/sta.log; fi; \
if [ $$result -ne 0 ] || ! grep -q 'FLAT PASS$$' $(FLAT_OUT)/$(1)/summary.txt 2>/dev/null; then echo "$(1): failed (exit $$result)"; status=1; fi
endef

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	status=0; \
	$(call flat_pair,func_slow,func,slow); \
	$(call flat_pair,func_fast,func,fast); \
	$(call flat_pair,shift_slow,shift,slow); \
	$(call flat_pair,shift_fast,shift,fast); \
	grep -h 'WNS\|FLAT' $(FLAT_OUT)/*_*/summary.txt; \
	exit $$status

# SELF-TEST
# Each case must fail for its own reason in the func mode at the slow corner:
# an absent partition SPEF, a partition SPEF that annotates nothing, and a
# setup uncertainty that no core_clk path can meet.
FLAT_SELFTEST := $(FLAT_OUT)/selftest

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)/constraints
	cp $(FLAT_ROOT)/constraints/*.sdc $(FLAT_ROOT)/constraints/*.tcl $(FLAT_SELFTEST)/constraints/
	cp $(FLAT_ROOT)/tests/cases/flat_margins_tightened.sdc $(FLAT_SELFTEST)/constraints/margins.sdc
	if FLAT_STRIPE_SPEF=$(FLAT_SELFTEST)/absent.spef FLAT_OUT=$(FLAT_SELFTEST)/absent $(FLAT_TIMING) > $(FLAT_SELFTEST)/absent.log 2>&1; then \
	  echo "flat timing self-test FAILED: the run passed without the partition SPEF"; exit 1; \
	fi
	if ! grep -q 'absent.spef is missing' $(FLAT_SELFTEST)/absent.log; then \
	  tail -5 $(FLAT_SELFTEST)/absent.log; \
	  echo "flat timing self-test FAILED: the run did not name the missing partition SPEF"; exit 1; \
	fi
	echo "flat timing self-test passed: the run failed the missing partition SPEF"
	if FLAT_STRIPE_SPEF=$(FLAT_ROOT)/tests/cases/flat_stripe_unannotated.spef FLAT_OUT=$(FLAT_SELFTEST)/unannotated $(FLAT_TIMING) > $(FLAT_SELFTEST)/unannotated.log 2>&1; then \
	  echo "flat timing self-test FAILED: the run passed an empty partition SPEF"; exit 1; \
	fi
	if ! grep -q 'unannotated loaded nets in u_stripe0' $(FLAT_SELFTEST)/unannotated.log || ! grep -q 'are left unannotated' $(FLAT_SELFTEST)/unannotated.log; then \
	  tail -5 $(FLAT_SELFTEST)/unannotated.log; \
	  echo "flat timing self-test FAILED: the run did not fail the partition's unannotated nets"; exit 1; \
	fi
	echo "flat timing self-test passed: the run failed the empty partition SPEF"
	if CONSTRAINTS_DIR=$(FLAT_SELFTEST)/constraints FLAT_OUT=$(FLAT_SELFTEST)/tightened $(FLAT_TIMING) > $(FLAT_SELFTEST)/tightened.log 2>&1; then \
	  echo "flat timing self-test FAILED: the run passed the tightened uncertainty"; exit 1; \
	fi
	if ! grep -Eq 'setup +WNS +-[0-9.]+ ns .* failing endpoints [1-9]' $(FLAT_SELFTEST)/tightened.log || ! grep -q 'FLAT FAIL$$' $(FLAT_SELFTEST)/tightened.log; then \
	  tail -5 $(FLAT_SELFTEST)/tightened.log; \
	  echo "flat timing self-test FAILED: the run did not fail setup on the tightened uncertainty"; exit 1; \
	fi
	echo "flat timing self-test passed: $$(grep -m1 'setup  *WNS' $(FLAT_SELFTEST)/tightened.log)"
