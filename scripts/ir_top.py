#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_top.py    Top grid static drop against its share
# ----------------------------------------------------------------------

import argparse
import csv
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--power", required=True, help="the top's instances.tsv from the workload")
parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
parser.add_argument("--table-mw", type=float, default=2.5)
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--bump-pitch", type=float, default=43.2)
parser.add_argument("--bump-pad", type=float, default=16.0)
parser.add_argument("--load-step", type=float, default=2.16)
parser.add_argument("--m7-keep", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def stop(message):
    print(f"ir-top FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for path in [args.def_file, args.power, args.part_report] + args.lefs:
    if not os.path.isfile(path):
        stop(f"{path} is missing")

with open(args.part_report) as file:
    part_mw = json.load(file).get("figures", {}).get("power_mw")
if not part_mw:
    stop(f"{args.part_report} gives no power_mw")

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

os.makedirs(args.build, exist_ok=True)
log_path = os.path.join(args.build, "ir.log")
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_top.tcl")
env = dict(os.environ,
           IR_OUT=args.build, IR_DEF=args.def_file, IR_LEFS=" ".join(args.lefs),
           IR_VOLTS=str(args.volts), IR_PART_MW=str(part_mw), IR_TABLE_MW=str(args.table_mw),
           IR_BUMP_PITCH=str(args.bump_pitch), IR_BUMP_PAD=str(args.bump_pad),
           IR_LOAD_STEP=str(args.load_step), IR_M7_KEEP=str(args.m7_keep),
           IR_POWER_TSV=args.power)
for net in ("VDD", "VSS"):
    stale = os.path.join(args.build, f"{net}.voltage.csv")
    if os.path.exists(stale):
        os.remove(stale)
with open(log_path, "w") as log:
    status = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash",
                             "-exit", script], env=env, stdout=log, stderr=subprocess.STDOUT).returncode
with open(log_path) as log:
    text = log.read()
if status != 0 or "ir: analysis finished" not in text:
    stop(f"the analysis stopped (exit {status}), see {log_path}")
for line in text.splitlines():
    if line.startswith("ir: ") and "finished" not in line:
        print(line)

# ----------------------------------------------------------------------
# Worst drop on each rail
# ----------------------------------------------------------------------

# VDD drops below the supply, VSS rises above ground. Both are judged
# against the supply voltage.
failed = False
rows = []
for net in ("VDD", "VSS"):
    path = os.path.join(args.build, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        stop(f"{path} was not written")
    worst = None
    worst_part = None
    count = 0
    with open(path) as file:
        for row in csv.DictReader(file):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                stop(f"{path}: unreadable line {row}")
            drop = args.volts - volts if net == "VDD" else volts
            count += 1
            entry = (drop, row["Instance"], x, y)
            if worst is None or drop > worst[0]:
                worst = entry
            if row["Instance"].startswith("ir_") and (worst_part is None or drop > worst_part[0]):
                worst_part = entry
    if count == 0 or worst_part is None:
        stop(f"{path} holds no cell or partition load")
    pct = 100.0 * worst[0] / args.volts
    part_pct = 100.0 * worst_part[0] / args.volts
    verdict = "PASS" if pct <= args.limit_pct else "FAIL"
    failed |= verdict == "FAIL"
    rows.append((net, pct, worst, part_pct, worst_part, verdict))

print(f"{'net':4} {'worst %':>8} {'mV':>6}  {'at':30} {'x um':>8} {'y um':>8}  {'on partitions %':>15}  verdict")
for net, pct, worst, part_pct, worst_part, verdict in rows:
    print(f"{net:4} {pct:8.3f} {worst[0] * 1e3:6.2f}  {worst[1][:30]:30} {worst[2]:8.2f} {worst[3]:8.2f}"
          f"  {part_pct:15.3f}  {verdict}")
print(f"ir-top {'FAIL' if failed else 'PASS'}: limit {args.limit_pct} % of {args.volts} V, "
      f"bumps at {args.bump_pitch} um, partitions at {part_mw:.2f} mW each")
sys.exit(1 if failed else 0)
