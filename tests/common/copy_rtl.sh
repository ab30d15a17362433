#!/usr/bin/env bash
# ----------------------------------------------------------------------
# copy_rtl.sh    Copy of rtl/ with another depth or a fault
# ----------------------------------------------------------------------
# Usage: copy_rtl.sh DEST [-f] [-d PREFETCH_DEPTH] [-c CASE.sed]
# -f makes the failover revision's RTL: the base RTL with eco/failover.patch,
# applied exactly, before any case.
set -euo pipefail

dest=$1
shift
failover=0
depth=
case_file=
while getopts fd:c: option; do
  case $option in
    f) failover=1 ;;
    d) depth=$OPTARG ;;
    c) case_file=$OPTARG ;;
    *) exit 2 ;;
  esac
done

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl "$dest/"

if [ $failover -eq 1 ]; then
  patch -p1 -d "$dest" --batch --forward --fuzz=0 --no-backup-if-mismatch \
    --reject-file=- < eco/failover.patch > "$dest/patch.log" 2>&1 \
    && ! grep -Eiq 'offset|fuzz|fail|reject' "$dest/patch.log" \
    || { cat "$dest/patch.log"; echo "copy_rtl: eco/failover.patch does not apply exactly"; exit 2; }
fi

if [ -n "$depth" ]; then
  sed -i "s/localparam int PREFETCH_DEPTH = [0-9]*;/localparam int PREFETCH_DEPTH = $depth;/" "$dest/rtl/mcr_pkg.sv"
  grep -q "localparam int PREFETCH_DEPTH = $depth;" "$dest/rtl/mcr_pkg.sv" \
    || { echo "copy_rtl: PREFETCH_DEPTH not found in the package"; exit 2; }
fi

# A case that changes nothing would let a broken check pass
if [ -n "$case_file" ]; then
  before=$(cat "$dest"/rtl/*.sv | md5sum)
  for file in "$dest"/rtl/*.sv; do
    sed -i -f "$case_file" "$file"
  done
  after=$(cat "$dest"/rtl/*.sv | md5sum)
  [ "$before" != "$after" ] || { echo "copy_rtl: $case_file changed nothing"; exit 2; }
fi
