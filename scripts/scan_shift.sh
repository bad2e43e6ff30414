#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh OUTDIR TOP NETLIST_OR_ODB...
set -uo pipefail

out=$1
top=$2
shift 2
mkdir -p "$out"
out=$(cd "$out" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
tools=$root/tests/scan
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

# NETLISTS
netlists=()
for source in "$@"; do
  if [[ $source == *.odb ]]; then
    name=$(basename "$(dirname "$(dirname "$source")")")
    netlist=$out/${name}_$(basename "$source" .odb).v
    echo "read_db $source" >"$out/write_$name.tcl"
    echo "write_verilog $netlist" >>"$out/write_$name.tcl"
    if ! openroad -no_init -no_splash -exit "$out/write_$name.tcl" >"$out/write_$name.log" 2>&1; then
      echo "scan shift FAIL: no netlist from $source (see $out/write_$name.log)"
      exit 1
    fi
    netlists+=("$netlist")
  else
    netlists+=("$(realpath "$source")")
  fi
done

# TRACE
if ! python3 "$tools/scan_chains.py" trace --top "$top" --output "$out/trace.json" "${netlists[@]}" | tee "$out/trace.log"; then
  echo "scan shift FAIL: netlist of $top cannot be read"
  exit 1
fi
read -r chains cycles < <(python3 -c '
import json, sys
summary = json.load(open(sys.argv[1]))
longest = max([chain["length"] for chain in summary["chains"]] + [0])
print(len(summary["chains"]), 2 * longest + 64)' "$out/trace.json")
if [[ $chains -eq 0 ]]; then
  echo "scan shift FAIL: $top has no scan_in port"
  exit 1
fi
echo "$top: $chains chains, shifting $cycles cycles"

# SIMULATION
# Give flops and latches a unit delay and leave gates at zero, so that a clock
# edge reaches every flop before any Q moves. With zero delay throughout,
# bits slipped through flops behind the clock tree of the partition's
# 4_cts netlist and every chain came out up to 15 flops short.
python3 "$tools/scan_chains.py" instance --top "$top" --output "$out/scan_dut.svh" "${netlists[0]}" || exit 1
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -I "$out" -s scan_shift_tb -P "scan_shift_tb.CHAINS=$chains" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/model/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "${netlists[@]}" "$tools/scan_shift_tb.sv" >"$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "scan shift FAIL: compilation of $top stopped (see $out/compile.log)"
  exit 1
fi
compiled=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" vvp -n "$out/scan_shift.vvp" "+cycles=$cycles" "+stream=$out/stream.txt" >"$out/run.log" 2>&1
if ! grep -q "^SCAN SHIFT DONE" "$out/run.log"; then
  tail -20 "$out/run.log"
  echo "scan shift FAIL: simulation of $top did not finish (see $out/run.log)"
  exit 1
fi
simulated=$SECONDS

# COMPARISON
python3 "$tools/scan_chains.py" compare "$out/trace.json" "$out/stream.txt" | tee "$out/compare.log"
status=${PIPESTATUS[0]}
echo "$top: compile $((compiled - start)) s, simulation $((simulated - compiled)) s"
if [[ $status -ne 0 ]]; then
  echo "scan shift FAIL: $top"
  exit 1
fi
echo "scan shift PASS: $top"
