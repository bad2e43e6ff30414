#!/usr/bin/env bash
# Usage: scripts/fourstate.sh OUTDIR [RTL_ROOT]
set -euo pipefail

out=$1
rtl_root=${2:-.}
mkdir -p "$out"

files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/trig_top.json)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

sources=()
for file in $files; do
  sources+=("$rtl_root/$file")
done

iverilog -g2012 -o "$out/fourstate.vvp" -DFUNCTIONAL -DUNIT_DELAY= \
  -s fourstate_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "${sources[@]}" tests/fourstate/fourstate_tb.sv 2>&1 | tee "$out/compile.log"

timeout 600 vvp -n "$out/fourstate.vvp" | tee "$out/run.log"

grep -q "^FOURSTATE PASS" "$out/run.log"
