#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_depth.sh    Link throughput and order at each PREFETCH_DEPTH
# ----------------------------------------------------------------------
# Usage: check_depth.sh [-d "1 2 3"] [-c CASE.sed]
# Exit 0 on a pass, 1 when a depth fails its checks, 2 when a run could
# not complete.
set -uo pipefail
cd "$(dirname "$0")/.."

depths="1 2 3"
case_file=
while getopts d:c: option; do
  case $option in
    d) depths=$OPTARG ;;
    c) case_file=$OPTARG ;;
    *) exit 2 ;;
  esac
done

sim=${CHECK_SIM:?CHECK_SIM must name the simulator wrapper (tools/sim.mk)}
suffix=
[ -n "$case_file" ] && suffix=_$(basename "$case_file" .sed)

result=0
for depth in $depths; do
  build=build/checks/depth$depth$suffix
  if [ -n "$case_file" ]; then
    tests/common/copy_rtl.sh "$build" -d "$depth" -c "$case_file" || exit 2
  else
    tests/common/copy_rtl.sh "$build" -d "$depth" || exit 2
  fi
  tests/common/file_list.sh "$build/rtl" tests/depth/depth_tb.sv > "$build/files.f" || exit 2

  log=$build/sim.log
  $sim "$build/files.f" depth_tb 1 > "$log" 2>&1
  status=$?
  grep -E '^(link_copies|stall|most|order|held)' "$log" | sed "s/^/depth $depth: /"
  if grep -q '^DEPTH PASS' "$log" && [ $status -eq 0 ]; then
    echo "depth $depth: PASS"
  elif grep -q '^DEPTH FAIL' "$log"; then
    grep -E '^(ERROR|DEPTH FAIL)' "$log" | head -10 | sed "s/^/depth $depth: /"
    echo "depth $depth: FAIL, log in $log"
    [ $result -eq 0 ] && result=1
  else
    tail -20 "$log"
    echo "depth $depth: FAIL, the simulation gave no result (exit $status), log in $log"
    result=2
  fi
done

if [ $result -eq 0 ]; then
  echo "check_depth PASS: depths $depths"
else
  echo "check_depth FAIL"
fi
exit $result
