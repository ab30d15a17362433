#!/bin/bash
# ----------------------------------------------------------------------
# equivalence.sh    Layout netlist against the RTL with eqcheck
# ----------------------------------------------------------------------
#
# equivalence.sh TOP FOLDER NETLIST STAGES REMOVED_PORTS "LIBS" RTL...
#
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. Only its
# exit code 0 (equivalent) passes: 1 is a difference, 2 no answer.

set -eo pipefail

top=$1
folder=$2
netlist=$3
stages=$4
removed=$5
libs=$6
shift 6
rtl=("$@")

rm -rf "$folder"
mkdir -p "$folder/in"
real=$(realpath "$folder")

# Reference, without the scan outputs
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
port_args=()
for port in ${removed//,/ }; do
  port_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${port_args[@]}" \
  --findings "$real/in/ref.findings" -o "$real/in/ref.v" "${rtl[@]}" > "$real/ref.log" 2>&1

# Netlist copy, without the scan outputs and the tap cells
python3 tools/eq_netlist.py "$netlist" "$real/in/netlist.v" "$removed" 'TAPCELL_\w+|FILLER\w*|DECAP\w*'
cp -r "$stages" "$real/in/stages"

# Job: both clocks, scan held off. With two clocks the rule on glitches
# at clocks and resets is off, so those are left unchecked here. The
# reference holds x constants (see ref.findings), which golden_x lets the
# netlist fill with any value.
lib_list=$(printf "'%s', " $libs)
cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$real"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -20 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: eqcheck exit $status, which is no pass"
  exit 1
fi
