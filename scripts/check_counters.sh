#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_counters.sh    Saturating counters of a link and of the table
# ----------------------------------------------------------------------
# Usage: check_counters.sh [-f] [-c CASE.sed]
# -f takes the failover revision's RTL, the base RTL patched in a copy
# as eco/failover.mk patches it, whose link registers add REDIRECTS. Exit 0 on a pass,
# 1 when a counter reads wrong, 2 when the run could not complete.
set -uo pipefail
cd "$(dirname "$0")/.."

failover=0
case_file=
while getopts fc: option; do
  case $option in
    f) failover=1 ;;
    c) case_file=$OPTARG ;;
    *) exit 2 ;;
  esac
done

sim=${CHECK_SIM:-}
[ -n "$sim" ] || { echo "check_counters: CHECK_SIM must name the simulator wrapper (tools/sim.mk)"; exit 2; }
name=counters
[ $failover -eq 1 ] && name=counters_failover
[ -n "$case_file" ] && name=${name}_$(basename "$case_file" .sed)

build=build/checks/$name
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/"

# The failover revision is the base RTL with its patch, applied exactly
if [ $failover -eq 1 ]; then
  patch -p1 -d "$build" --batch --forward --fuzz=0 --no-backup-if-mismatch \
    --reject-file=- < eco/failover.patch > "$build/patch.log" 2>&1 \
    && ! grep -Eiq 'offset|fuzz|fail|reject' "$build/patch.log" \
    || { cat "$build/patch.log"; echo "check_counters: eco/failover.patch does not apply exactly"; exit 2; }
fi

# A case that changes nothing would let a broken check pass
if [ -n "$case_file" ]; then
  before=$(cat "$build"/rtl/*.sv | md5sum)
  sed -i -f "$case_file" "$build"/rtl/*.sv
  after=$(cat "$build"/rtl/*.sv | md5sum)
  [ "$before" != "$after" ] || { echo "check_counters: $case_file changed nothing"; exit 2; }
fi

{
  [ $failover -eq 1 ] && echo "+define+FAILOVER"
  tests/common/file_list.sh "$build/rtl" tests/counters/counters_tb.sv
} > "$build/files.f" || exit 2

log=$build/sim.log
$sim "$build/files.f" counters_tb 1 > "$log" 2>&1
status=$?
if grep -q '^COUNTERS PASS' "$log" && [ $status -eq 0 ]; then
  grep '^counters:' "$log"
  echo "check_counters PASS: $name"
  exit 0
elif grep -q '^COUNTERS FAIL' "$log"; then
  grep -E '^(ERROR|counters:|COUNTERS FAIL)' "$log" | head -10
  echo "check_counters FAIL: $name, log in $log"
  exit 1
fi
tail -20 "$log"
echo "check_counters FAIL: $name, the simulation gave no result (exit $status), log in $log"
exit 2
