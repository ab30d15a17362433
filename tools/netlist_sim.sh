#!/usr/bin/env bash
# ----------------------------------------------------------------------
# netlist_sim.sh    Poppy run of a layout netlist
# ----------------------------------------------------------------------
# Usage: netlist_sim.sh FILES.f TOP [+PLUSARG ...]
set -euo pipefail

files=$1
top=$2
shift 2

# Four-state with the kit's models, their delays and checks off; one
# thread, so that a run repeats exactly
exec poppy sim --threads 1 --timescale 1ns/1ps -nospecify -f "$files" --top "$top" --seed 1 "$@"
