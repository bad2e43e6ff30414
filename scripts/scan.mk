# SCAN SHIFT
# Every chain of the placed partition, then of the placed top with the
# partition's netlist in its blocks, is flushed in shift mode.
SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_OUT ?= $(SCAN_ROOT)/build/scan-shift
SCAN_STRIPE_ODB ?= $(SCAN_ROOT)/build/pixel_stripe/results/sky130hd/pixel_stripe/base/3_place.odb
SCAN_TOP_ODB ?= $(SCAN_ROOT)/build/trig_top/results/sky130hd/trig_top/base/3_place.odb
SCAN_SHIFT := $(SCAN_ROOT)/scripts/scan_shift.sh
SCAN_CHAINS := python3 $(SCAN_ROOT)/tests/scan/scan_chains.py

.PHONY: scan-shift scan-shift-stripe scan-shift-top scan-shift-selftest

scan-shift: scan-shift-stripe scan-shift-top

scan-shift-stripe:
	$(SCAN_SHIFT) $(SCAN_OUT)/pixel_stripe pixel_stripe $(SCAN_STRIPE_ODB)

scan-shift-top:
	$(SCAN_SHIFT) $(SCAN_OUT)/trig_top trig_top $(SCAN_TOP_ODB) $(SCAN_STRIPE_ODB)

# SELF-TEST
# Two copies of the partition's netlist each break one chain. With SCE of a
# flop in the middle of chain 1 tied low the trace still passes, so only the
# simulation can catch it. With SCD of a flop in chain 2 tied low the trace
# must stop.
SCAN_SELFTEST := $(SCAN_OUT)/selftest

scan-shift-selftest:
	rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_STRIPE_ODB) $(SCAN_SELFTEST)/pixel_stripe.v > $(SCAN_SELFTEST)/write.tcl
	openroad -no_init -no_splash -exit $(SCAN_SELFTEST)/write.tcl > $(SCAN_SELFTEST)/write.log 2>&1
	$(SCAN_CHAINS) break --top pixel_stripe --chain 1 --pin SCE --output $(SCAN_SELFTEST)/no_enable.v $(SCAN_SELFTEST)/pixel_stripe.v
	$(SCAN_CHAINS) break --top pixel_stripe --chain 2 --pin SCD --output $(SCAN_SELFTEST)/no_data.v $(SCAN_SELFTEST)/pixel_stripe.v
	if $(SCAN_SHIFT) $(SCAN_SELFTEST)/no_enable pixel_stripe $(SCAN_SELFTEST)/no_enable.v; then \
	  echo "scan shift self-test FAILED: the run passed a flop without scan enable"; exit 1; \
	fi
	if ! grep -Eq '^ +1 .* FAIL$$' $(SCAN_SELFTEST)/no_enable/compare.log || grep -q 'stops\|forks\|loops' $(SCAN_SELFTEST)/no_enable/trace.log; then \
	  echo "scan shift self-test FAILED: the flop without scan enable was not caught by the simulation of chain 1"; exit 1; \
	fi
	if $(SCAN_SHIFT) $(SCAN_SELFTEST)/no_data pixel_stripe $(SCAN_SELFTEST)/no_data.v; then \
	  echo "scan shift self-test FAILED: the run passed a chain with SCD tied low"; exit 1; \
	fi
	if ! grep -q 'chain 2 stops' $(SCAN_SELFTEST)/no_data/trace.log; then \
	  echo "scan shift self-test FAILED: the trace did not stop on chain 2"; exit 1; \
	fi
	echo "scan shift self-test passed: both broken chains failed"
