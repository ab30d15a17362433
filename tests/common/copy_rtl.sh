#!/usr/bin/env bash
# ----------------------------------------------------------------------
# copy_rtl.sh    Copy of rtl/ with another depth or a fault
# ----------------------------------------------------------------------
# Usage: copy_rtl.sh DEST [-d PREFETCH_DEPTH] [-c CASE.sed]
set -euo pipefail

dest=$1
shift
depth=
case_file=
while getopts d:c: option; do
  case $option in
    d) depth=$OPTARG ;;
    c) case_file=$OPTARG ;;
    *) exit 2 ;;
  esac
done

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl "$dest/"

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
