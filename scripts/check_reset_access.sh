#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_reset_access.sh    No access left behind by a core reset
# ----------------------------------------------------------------------
# Usage: check_reset_access.sh [-f] [-c CASE.sed]
# -f takes the failover revision's RTL (tests/common/copy_rtl.sh -f). Exit 0
# on a pass, 1 when an access outlives a core reset or the planted error
# does not count, 2 when the run could not complete.
set -uo pipefail
cd "$(dirname "$0")/.."

copy_options=()
name=reset_access
while getopts fc: option; do
  case $option in
    f) copy_options+=(-f); name=${name}_failover ;;
    c) copy_options+=(-c "$OPTARG"); case_name=$(basename "$OPTARG" .sed) ;;
    *) exit 2 ;;
  esac
done
[ -n "${case_name:-}" ] && name=${name}_$case_name

sim=${CHECK_SIM:-}
[ -n "$sim" ] || { echo "check_reset_access: CHECK_SIM must name the simulator wrapper (tools/sim.mk)"; exit 2; }

build=build/checks/$name
tests/common/copy_rtl.sh "$build" "${copy_options[@]}" || exit 2
tests/common/file_list.sh "$build/rtl" tests/reset_access/reset_access_tb.sv > "$build/files.f" || exit 2

log=$build/sim.log
$sim "$build/files.f" reset_access_tb 1 > "$log" 2>&1
status=$?
if grep -q '^RESET_ACCESS PASS' "$log" && [ $status -eq 0 ]; then
  grep '^reset_access:' "$log"
  echo "check_reset_access PASS: $name"
  exit 0
elif grep -q '^RESET_ACCESS FAIL' "$log"; then
  grep -E '^(ERROR|reset_access:|RESET_ACCESS FAIL)' "$log" | head -10
  echo "check_reset_access FAIL: $name, log in $log"
  exit 1
fi
tail -20 "$log"
echo "check_reset_access FAIL: $name, the simulation gave no result (exit $status), log in $log"
exit 2
