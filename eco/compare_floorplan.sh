#!/bin/bash
# ----------------------------------------------------------------------
# compare_floorplan.sh    Outline, pins and fixed cells of two DEFs
# ----------------------------------------------------------------------
#
# compare_floorplan.sh BASE.def FAILOVER.def REPORT

set -eo pipefail

base=$1
failover=$2
report=$3

# Die, rows, tracks, every pin shape and every fixed cell (macros, taps
# and end caps). Placed standard cells differ between the netlists and
# are left out.
physical() {
  awk '
    /^DIEAREA|^ROW |^TRACKS / { print; next }
    /^PINS /       { pins = 1; next }
    /^END PINS/    { pins = 0; next }
    pins           { print; next }
    /^COMPONENTS / { components = 1; next }
    /^END COMPONENTS/ { components = 0; next }
    components && / FIXED / { print }
  ' "$1"
}

mkdir -p "$(dirname "$report")"
physical "$base" > "$report.base"
physical "$failover" > "$report.failover"

{
  echo "base      $base"
  echo "failover  $failover"
  for item in DIEAREA 'ROW ' 'TRACKS ' '+ LAYER' 'FIXED'; do
    printf '%-9s %6d lines in the base, %6d in the failover\n' "$item" \
      "$(grep -c -- "$item" "$report.base" || true)" "$(grep -c -- "$item" "$report.failover" || true)"
  done
} > "$report"

if cmp -s "$report.base" "$report.failover"; then
  echo "PASS floorplan: outline, rows, tracks, pins and fixed cells are equal" >> "$report"
else
  diff "$report.base" "$report.failover" | head -20 >> "$report" || true
  echo "FAIL floorplan: the failover differs from the base" >> "$report"
fi
cat "$report"
grep -q '^PASS' "$report"
