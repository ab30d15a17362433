#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_top.py    Top grid static drop against its share
# ----------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--power", required=True, help="the top's instances.tsv from the workload")
parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
parser.add_argument("--part-ir", required=True, help="the partition's sign-off ir folder")
parser.add_argument("--feed", choices=["pins", "bumps"], default="pins")
parser.add_argument("--table-mw", type=float, default=2.5)
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--total-limit-pct", type=float, default=3.0)
parser.add_argument("--bump-pitch", type=float, default=43.2)
parser.add_argument("--bump-pad", type=float, default=16.0)
parser.add_argument("--load-step", type=float, default=2.16)
parser.add_argument("--m7-keep", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def stop(message):
    print(f"ir-top FAIL: {message}")
    sys.exit(2)


def worst_drop(log_path):
    """The solver's worst drop in volts from one IR report."""
    with open(log_path) as file:
        match = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", file.read(), re.M)
    if not match:
        stop(f"{log_path} has no worst drop line")
    return float(match.group(1))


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

# The partition's own drop on each rail, from its own sign-off run
part_pct = {}
for net in ("VDD", "VSS"):
    path = os.path.join(args.part_ir, f"{net}.log")
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    part_pct[net] = 100.0 * worst_drop(path) / args.volts

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

os.makedirs(args.build, exist_ok=True)
log_path = os.path.join(args.build, "ir.log")
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_top.tcl")
env = dict(os.environ,
           IR_OUT=args.build, IR_DEF=args.def_file, IR_LEFS=" ".join(args.lefs),
           IR_VOLTS=str(args.volts), IR_PART_MW=str(part_mw), IR_TABLE_MW=str(args.table_mw),
           IR_FEED=args.feed, IR_BUMP_PITCH=str(args.bump_pitch), IR_BUMP_PAD=str(args.bump_pad),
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

# Each report of the solver, in the order of the nets
reports = re.findall(r"^Net\s*:\s*(\S+)\s*$.*?^Worstcase IR drop\s*:\s*(\S+) V", text, re.M | re.S)
solver_drop = {net: float(volts) for net, volts in reports}

# ----------------------------------------------------------------------
# Worst drop on each rail
# ----------------------------------------------------------------------

# VDD drops below the supply, VSS rises above ground. Both are judged
# against the supply voltage. The solver's report gives three figures,
# so the worst node is read from the voltage file.
failed = False
rows = []
for net in ("VDD", "VSS"):
    path = os.path.join(args.build, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        stop(f"{path} was not written")
    if net not in solver_drop:
        stop(f"{log_path} has no report for {net}")
    worst = None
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
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if count == 0:
        stop(f"{path} holds no node")
    if abs(worst[0] - solver_drop[net]) > 0.01 * solver_drop[net]:
        stop(f"{net}: voltage file worst {worst[0]:.5f} V against the report's {solver_drop[net]:.5f} V")
    pct = 100.0 * worst[0] / args.volts
    total = pct + part_pct[net]
    verdict = "PASS" if pct <= args.limit_pct and total <= args.total_limit_pct else "FAIL"
    failed |= verdict == "FAIL"
    rows.append((net, pct, worst, total, verdict))

print(f"{'net':4} {'top %':>7} {'mV':>6}  {'at':24} {'x um':>7} {'y um':>7}"
      f"  {'partition %':>11}  {'sum %':>6}  verdict")
for net, pct, worst, total, verdict in rows:
    print(f"{net:4} {pct:7.3f} {worst[0] * 1e3:6.2f}  {worst[1][:24]:24} {worst[2]:7.2f} {worst[3]:7.2f}"
          f"  {part_pct[net]:11.3f}  {total:6.3f}  {verdict}")
feed = "M9 pin straps" if args.feed == "pins" else f"M9 bumps at {args.bump_pitch} um"
for net, pct, worst, total, verdict in rows:
    print(f"ir-top {verdict}: {net} drop {pct:.3f} % against {args.limit_pct} %, "
          f"{total:.3f} % with the partition's own against {args.total_limit_pct} %, fed over {feed}")
sys.exit(1 if failed else 0)
