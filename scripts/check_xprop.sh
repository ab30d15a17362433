#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_xprop.sh    Unknown control outputs after reset
# ----------------------------------------------------------------------
# Usage: check_xprop.sh [-c CASE.sed] [-f]
# -c runs on a copy of rtl/ changed by the case, -f runs the four-state
# start alone. Exit 0 on a pass, 1 when a run fails its checks, 2 when
# a run could not complete.
set -uo pipefail
cd "$(dirname "$0")/.."

case_file=
four_state_only=0
while getopts c:f option; do
  case $option in
    c) case_file=$OPTARG ;;
    f) four_state_only=1 ;;
    *) exit 2 ;;
  esac
done

sim=${CHECK_SIM:?CHECK_SIM must name the simulator wrapper (tools/sim.mk)}
build=build/checks/xprop
rtl=rtl
if [ -n "$case_file" ]; then
  build=build/checks/xprop_$(basename "$case_file" .sed)
  tests/common/copy_rtl.sh "$build" -c "$case_file" || exit 2
  rtl=$build/rtl
fi
mkdir -p "$build"
tests/common/file_list.sh "$rtl" tests/xprop/xprop_tb.sv > "$build/files.f" || exit 2

# Runs: a four-state start, then random two-state starts of mcr_top
runs=("four_state||")
if [ $four_state_only -eq 0 ]; then
  runs+=("random_1|-r mcr_top:1|+random_start" "random_2|-r mcr_top:2|+random_start")
fi

result=0
for run in "${runs[@]}"; do
  IFS='|' read -r name start plusarg <<< "$run"
  log=$build/$name.log
  $sim $start "$build/files.f" xprop_tb 1 $plusarg > "$log" 2>&1
  status=$?
  if grep -q '^XPROP PASS' "$log" && [ $status -eq 0 ]; then
    echo "$name: $(grep "^start state" "$log")"
    echo "$name: $(grep '^watched' "$log")"
    echo "$name: PASS"
  elif grep -q '^XPROP FAIL' "$log"; then
    grep -E '^(ERROR|XPROP FAIL)' "$log" | head -10 | sed "s/^/$name: /"
    echo "$name: FAIL, log in $log"
    [ $result -eq 0 ] && result=1
  else
    tail -20 "$log"
    echo "$name: FAIL, the simulation gave no result (exit $status), log in $log"
    result=2
  fi
done

if [ $result -eq 0 ]; then
  echo "check_xprop PASS: ${#runs[@]} runs"
else
  echo "check_xprop FAIL"
fi
exit $result
