#!/usr/bin/env bash
# ----------------------------------------------------------------------
# power_sim.sh    Two-state Poppy run of the block netlist
# ----------------------------------------------------------------------
# Usage: power_sim.sh FOLDER FILES.f TOP SEED [+PLUSARG ...]
set -euo pipefail

folder=$1
files=$2
top=$3
seed=$4
shift 4

# Registers start from random two-state values, so that no unknown
# reaches the activity of the power windows
poppy verilate --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --trace --trace-underscore --trace-depth 4 --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$folder/obj" -j 4 -o bench -f "$files" > "$folder/build.log" 2>&1 \
  || { tail -30 "$folder/build.log"; exit 2; }

exec "$folder/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@"
