#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build the testbench in Verilator and run its tests
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/tb}
mkdir -p "$build"

# Behavioural clock gate for the kit cell that the RTL instantiates; the
# sign-off bench brings the kit's own model, so this one stays in build/
cat > "$build/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELLS

# Sources, package first; RTL_DIR may name another copy of rtl/
rtl=${RTL_DIR:-rtl}
{
  echo "$rtl/mcr_pkg.sv"
  ls "$rtl"/*.sv | grep -v mcr_pkg.sv
  ls macros/*.v
  if grep -lq ICGx1_ASAP7_75t_L "$rtl"/*.sv; then echo "$build/cells.v"; fi
  echo model/mcr_model.sv
  echo tb/mcr_tb.sv
} > "$build/files.f"

# OPT_FAST=-O0 builds in about a minute where -O1 takes six, and runs
# about five times slower
opt=${OPT_FAST:--O1}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module mcr_tb -f "$build/files.f" -Mdir "$build/obj" -j 4 \
  -MAKEFLAGS "OPT_FAST=$opt OPT_GLOBAL=-O1" \
  -o mcr_tb > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# One run per line of tb/tests, each with the core clock period last
period=${PERIOD_NS:-0.943}
status=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$build/obj/mcr_tb" $args +period_ns=$period > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  printf '%-40s %6.2f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  [ "$last" = "BENCH PASS" ] || status=1
done < "${1:-tb/tests}"
exit $status
