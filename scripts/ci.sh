#!/usr/bin/env bash
# Usage: scripts/ci.sh   (from the project root; make ci calls it)
set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $out/$name.log)"
    tail -20 "$out/$name.log"
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] || return 1
  # SIGNOFF OPEN and PARTIAL exit 0; only FAIL and ERROR stop CI.
  tail -1 "$log.out" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# FUNCTION
step top-bench signoff_step "$out/top-bench" signoff/trig_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff/trig_top"
step stripe-bench signoff_step "$out/stripe-bench" signoff/pixel_stripe.toml --only lock,design,bench,mutants -j 8 --out "$out/signoff/pixel_stripe"
step fourstate scripts/fourstate.sh "$out/fourstate"

# FLOW THROUGH GLOBAL PLACEMENT
step stripe-place make pixel_stripe-ci
step stripe-early signoff_step "$out/stripe-early" signoff/pixel_stripe.toml \
  --early build/pixel_stripe/results/sky130hd/pixel_stripe/base/3_3_place_gp.odb --out "$out/signoff/pixel_stripe.early"
step top-synth make trig_top-synth
step top-early signoff_step "$out/top-early" signoff/trig_top.toml \
  --early build/trig_top/results/sky130hd/trig_top/base/1_2_yosys.v --out "$out/signoff/trig_top.early"

# FLOORPLAN AND SCAN TARGETS
step floorplan make check-floorplan-ci
step sram-lef make sram-lef-selftest

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
