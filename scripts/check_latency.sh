#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_latency.sh    Accept to last queue write
# ----------------------------------------------------------------------
# Usage: check_latency.sh [-l LIMIT]
# Exit 0 on a pass, 1 when the measured latency fails, 2 when the check
# could not run.
set -uo pipefail
cd "$(dirname "$0")/.."

limit=9
while getopts l: option; do
  case $option in
    l) limit=$OPTARG ;;
    *) exit 2 ;;
  esac
done

sim=${CHECK_SIM:?CHECK_SIM must name the simulator wrapper (tools/sim.mk)}
build=build/checks/latency
[ "$limit" = 9 ] || build=build/checks/latency_limit$limit
mkdir -p "$build"
tests/common/file_list.sh rtl tests/latency/latency_tb.sv > "$build/files.f" || exit 2

$sim "$build/files.f" latency_tb 1 +limit="$limit" > "$build/sim.log" 2>&1
status=$?

grep -E '^(single feed|both feeds):' "$build/sim.log"
if grep -q '^LATENCY PASS' "$build/sim.log" && [ $status -eq 0 ]; then
  echo "check_latency PASS: $(grep '^LATENCY PASS' "$build/sim.log" | sed 's/^LATENCY PASS: //') (limit $limit)"
  exit 0
elif grep -q '^LATENCY FAIL' "$build/sim.log"; then
  grep -E '^(ERROR|LATENCY FAIL)' "$build/sim.log" | head -10
  echo "check_latency FAIL (limit $limit), log in $build/sim.log"
  exit 1
fi
tail -20 "$build/sim.log"
echo "check_latency FAIL: the simulation gave no result (exit $status), log in $build/sim.log"
exit 2
