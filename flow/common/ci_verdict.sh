#!/bin/sh
report=$1
shift

# NAMES THAT MATCH NOTHING
unmatched=$(cat "$@" | grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*not found' | sort -u)
count=$(printf '%s' "$unmatched" | grep -c .)
if [ "$count" -eq 0 ]; then
  echo "PASS unmatched names: none in $# logs" >> "$report"
else
  echo "FAIL unmatched names: $count in $# logs" >> "$report"
  printf '%s\n' "$unmatched" | head -20 >> "$report"
fi

# VERDICT
echo "CI checks:"
cat "$report"
if grep -q '^FAIL' "$report"; then
  echo "CI gate: FAIL"
  exit 1
fi
echo "CI gate: PASS"
