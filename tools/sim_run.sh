#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sim_run.sh    Poppy run of one own check
# ----------------------------------------------------------------------
# Usage: sim_run.sh [-r MODULE:SEED] FILES.f TOP SEED [+PLUSARG ...]
# -r starts MODULE from a random two-state value drawn with SEED.
set -euo pipefail

start=()
while getopts r: option; do
  case $option in
    r) start=(--two-state=random:${OPTARG#*:} --two-state-module "${OPTARG%%:*}") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

files=$1
top=$2
seed=$3
shift 3

# One thread, so that a run repeats exactly
exec poppy sim --threads 1 --timescale 1ns/1ps -f "$files" --top "$top" --seed "$seed" "${start[@]}" "$@"
