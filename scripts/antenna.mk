# ANTENNAS ACROSS PARTITION PINS
# The top's nets that reach a partition pin, with the partition's wire and
# gates behind each pin added (antenna_cross.py says what it models and what
# not). The top's check_antennas and sign-off's antenna check read the
# partition's abstract only.
ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_OUT ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_TOP_ODB ?= $(ANTENNA_ROOT)/build/trig_top/results/sky130hd/trig_top/base/6_final.odb
ANTENNA_STRIPE_ODB ?= $(ANTENNA_ROOT)/build/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.odb
ANTENNA_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_CROSS = openroad -python -no_init -exit $(ANTENNA_ROOT)/scripts/antenna_cross.py \
  $(ANTENNA_TOP_ODB) $(ANTENNA_STRIPE_ODB) $(ANTENNA_TECH_LEF)

# The summary line must be there, so a crash after a clean exit does not pass.
.PHONY: antenna-cross antenna-cross-selftest
antenna-cross:
	mkdir -p $(ANTENNA_OUT)
	$(ANTENNA_CROSS) > $(ANTENNA_OUT)/cross.log 2>&1; result=$$?; \
	grep -E '^(OVER|near|antenna_cross:)' $(ANTENNA_OUT)/cross.log; \
	grep -q '^antenna_cross: .* 0 islands over the limit' $(ANTENNA_OUT)/cross.log && [ $$result -eq 0 ] || \
	  { tail -5 $(ANTENNA_OUT)/cross.log; echo "antenna-cross: failed (exit $$result)"; exit 1; }

# The self-test takes the buffer at u_stripe0's scan_out[3] out in memory,
# which joins that output's 500 um of partition wire to the top's wire, and
# expects the check to find that net over its limit.
ANTENNA_SELFTEST_BUFFER := pin_buffer_u_stripe0_scan_out_3_
antenna-cross-selftest:
	mkdir -p $(ANTENNA_OUT)
	$(ANTENNA_CROSS) --unbuffer $(ANTENNA_SELFTEST_BUFFER) > $(ANTENNA_OUT)/selftest.log 2>&1; result=$$?; \
	grep -E '^(OVER|unbuffered|antenna_cross:)' $(ANTENNA_OUT)/selftest.log; \
	if [ $$result -eq 1 ] && grep -q '^OVER .*u_stripe0/scan_out\[3\]' $(ANTENNA_OUT)/selftest.log; then \
	  echo "antenna-cross self-test passed: the check failed the unbuffered scan_out[3]"; \
	else \
	  tail -5 $(ANTENNA_OUT)/selftest.log; \
	  echo "antenna-cross self-test FAILED: the check did not fail the unbuffered scan_out[3] (exit $$result)"; exit 1; \
	fi
