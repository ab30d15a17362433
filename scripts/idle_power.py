#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_power.py    Idle against full-load power of the whole block
# ----------------------------------------------------------------------
"""Usage: idle_power.py --revision NAME --build DIR --files LIST
--part-netlist V --top-netlist V --part-spef SPEF --top-spef SPEF
--sdc SDC --corner NAME LIB ... [--corner ...] [--limit PERCENT]
[--figures LOG] [--dump-from DIR]

Exit 0 when idle is at or below the limit at every corner, 1 when above,
2 when a step could not run."""

import argparse
import csv
import os
import re
import subprocess
import sys

SCOPE = "mcr_tb/dut"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CORE_TOGGLES_MIN = 1.0e9
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail_to_run(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(2)


def run(command, log_path, env=None):
    with open(log_path, "w") as log:
        return subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=env)


def figures(text):
    found = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)\s*$", text, re.M):
        found[match.group(1)] = match.group(2)
    return found


# ----------------------------------------------------------------------
# Window cut of a VCD
# ----------------------------------------------------------------------

def cut(vcd_path, windows, out_paths):
    """Writes one VCD for each window (start, end) in ps, each opening
    with every signal's value at its start."""
    header = []
    state = {}
    outputs = {}
    unknown = {}
    time = 0
    with open(vcd_path) as vcd:
        for line in vcd:
            header.append(line)
            if line.startswith("$timescale") and "1 ps" not in line and "1ps" not in line:
                fail_to_run(f"{vcd_path}: timescale other than 1 ps: {line.strip()}")
            if "$enddefinitions" in line:
                break
        else:
            fail_to_run(f"{vcd_path}: no $enddefinitions")
        if not any("$timescale" in line for line in header):
            fail_to_run(f"{vcd_path}: no $timescale")

        def advance(new_time):
            for name, (start, end) in windows.items():
                if name not in outputs and new_time > start:
                    # Open the window with the state at its start
                    out = open(out_paths[name], "w")
                    out.writelines(header)
                    out.write(f"#{start}\n$dumpvars\n")
                    for code, value in state.items():
                        out.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
                    out.write("$end\n")
                    outputs[name] = out
                    unknown[name] = sum(1 for value in state.values() if "x" in value or "z" in value)
                if name in outputs and not outputs[name].closed and new_time >= end:
                    outputs[name].write(f"#{end}\n")
                    outputs[name].close()

        for line in vcd:
            text = line.strip()
            if not text:
                continue
            first = text[0]
            if first == "#":
                new_time = int(text[1:])
                advance(new_time)
                time = new_time
                for name, (start, end) in windows.items():
                    if name in outputs and not outputs[name].closed and start < time < end:
                        outputs[name].write(f"#{time}\n")
                continue
            if first == "$":
                continue
            if first in "01xzXZ":
                code, value = text[1:], first.lower()
            elif first in "bB":
                value, code = text[1:].split()
                value = "b" + value.lower()
            elif first in "rR":
                value, code = text.split()
            else:
                fail_to_run(f"{vcd_path}: unparsed line: {text[:60]}")
            state[code] = value
            for name, (start, end) in windows.items():
                if name in outputs and not outputs[name].closed and start < time < end:
                    outputs[name].write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
        advance(max(end for start, end in windows.values()) + 1)
    for name in windows:
        if name not in outputs or not outputs[name].closed:
            fail_to_run(f"{vcd_path}: the dump does not cover the {name} window")
    return unknown


# ----------------------------------------------------------------------
# Groups of the idle power
# ----------------------------------------------------------------------

GROUPS = [
    ("ring", "ring nodes and ring clock"),
    ("failover", "failover delay registers"),
    ("clock", "clock root, trunk, ungated leaves, gates"),
    ("gated_clock", "gated clock branches"),
    ("free", "free-running registers"),
    ("other", "other cells"),
]


def group_of(name, cell, density):
    local = name.replace("\\", "")
    if "u_ring_node" in local or "ring_clk" in local:
        return "ring"
    if "down_delay" in local or "backup_delay" in local:
        return "failover"
    if cell.startswith("ICG"):
        return "clock"
    leaf = local.rsplit("/", 1)[-1]
    if leaf.startswith("clk"):
        # Buffers below a gate are named after the gate's output net
        return "gated_clock" if re.search(r"__\d+_$", leaf) else "clock"
    if density and float(density) > CORE_TOGGLES_MIN:
        return "free"
    return "other"


def read_instances(path):
    """Standard-cell power of each instance: name -> (cell, total W, clock density)."""
    found = {}
    try:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                found[row["instance"]] = (row["cell"], float(row["total"]), row["clock_density"])
    except (OSError, KeyError, ValueError) as error:
        fail_to_run(f"unparsed instance table {path}: {error}")
    if not found:
        fail_to_run(f"empty instance table {path}")
    return found


def group_power(instances, classes, macros):
    sums = {key: 0.0 for key, _ in GROUPS}
    for name, (cell, total, _) in instances.items():
        if cell in macros:
            continue
        sums[classes.get(name, "other")] += total
    return sums


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--figures", help="bench log to take the windows from in place of the run's own")
    parser.add_argument("--dump-from", help="folder of an earlier run whose dump and bench log are taken")
    options = parser.parse_args()

    corners = {corner[0]: corner[1:] for corner in options.corner}
    if any(not libs for libs in corners.values()):
        fail_to_run("a corner without libraries")
    inputs = [options.files, options.part_netlist, options.top_netlist, options.part_spef, options.top_spef,
              options.sdc] + sum(corners.values(), [])
    for path in inputs:
        if not os.path.isfile(path):
            fail_to_run(f"missing input {path}")
    os.makedirs(options.build, exist_ok=True)

    # Workload on the whole block's netlist
    status = 0
    if options.dump_from:
        vcd_path = os.path.join(options.dump_from, "block.vcd")
        sim_log = os.path.join(options.dump_from, "sim.log")
        for path in (vcd_path, sim_log):
            if not os.path.isfile(path):
                fail_to_run(f"missing {path} of the earlier run")
    else:
        simulator = os.environ.get("POWER_SIM")
        if not simulator:
            fail_to_run("POWER_SIM must name the netlist simulator (tools/power.mk)")
        vcd_path = os.path.join(options.build, "block.vcd")
        sim_log = os.path.join(options.build, "sim.log")
        sim_folder = os.path.join(options.build, "sim")
        os.makedirs(sim_folder, exist_ok=True)
        status = run([simulator, sim_folder, options.files, "mcr_tb", str(options.seed), "+test=workload",
                      "+ring_ns=10", f"+dump_file={vcd_path}"], sim_log)
    text = open(sim_log).read()
    if status != 0 or not re.search(r"^BENCH PASS\s*$", text, re.M):
        print("\n".join(text.splitlines()[-15:]))
        fail_to_run(f"the workload run did not pass (exit {status}), log in {sim_log}")
    found = figures(open(options.figures).read() if options.figures else text)
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in found or end not in found:
            fail_to_run(f"no FIGURE {start} or {end} in the bench log")
        windows[name] = (round(float(found[start]) * 1000), round(float(found[end]) * 1000))
        if windows[name][1] <= windows[name][0]:
            fail_to_run(f"empty {name} window {windows[name]}")

    # Windows and their power
    paths = {name: os.path.join(options.build, f"{name}.vcd") for name in windows}
    unknown = cut(vcd_path, windows, paths)
    sessions = {}
    for corner, libs in corners.items():
        for name in windows:
            key = f"{corner}_{name}"
            env = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_DESIGN="mcr_top",
                       POWER_NETLISTS=f"{options.part_netlist} {options.top_netlist}",
                       POWER_SPEF=options.top_spef, POWER_PARTITIONS=" ".join(PARTITIONS),
                       POWER_PART_SPEF=options.part_spef, POWER_SDC=options.sdc, POWER_VCD=paths[name],
                       POWER_SCOPE=SCOPE, POWER_REPORT=os.path.join(options.build, f"power_{key}.rpt"),
                       POWER_INSTANCES=os.path.join(options.build, f"instances_{key}.tsv"))
            log_path = os.path.join(options.build, f"power_{key}.log")
            command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/idle_power.tcl"]
            process = subprocess.Popen(command, stdout=open(log_path, "w"), stderr=subprocess.STDOUT, env=env)
            sessions[corner, name] = (process, log_path)
    power = {}
    for (corner, name), (process, log_path) in sessions.items():
        status = process.wait()
        text = open(log_path).read()
        result = figures(text)
        if status != 0 or "POWER DONE" not in text:
            print("\n".join(line for line in text.splitlines() if line.startswith("ERROR"))[-2000:])
            fail_to_run(f"the {corner} {name} power run failed (exit {status}), log in {log_path}")
        try:
            total = float(result["total"])
            macro = float(result["macro"])
            annotated = int(result["annotated_pins"])
            unannotated = int(result.get("unannotated_pins", "0"))
            partitions = int(result["partitions"])
        except (KeyError, ValueError):
            fail_to_run(f"unparsed power figures in {log_path}")
        if unannotated:
            fail_to_run(f"{unannotated} pins without activity from the VCD in {log_path}")
        if partitions != len(PARTITIONS):
            fail_to_run(f"{partitions} partitions with parasitics in {log_path}")
        power[corner, name] = (total - macro, macro, annotated)

    # Groups, classed on the idle window of the first corner
    instances = {}
    for corner in corners:
        for name in windows:
            instances[corner, name] = read_instances(os.path.join(options.build, f"instances_{corner}_{name}.tsv"))
    first = next(iter(corners))
    classes = {name: group_of(name, cell, density)
               for name, (cell, _, density) in instances[first, "idle"].items()}
    macros = {cell for cell, _, _ in instances[first, "idle"].values() if cell.startswith("fake")}
    groups_path = os.path.join(options.build, "groups.txt")
    with open(groups_path, "w") as table:
        table.write(f"{'corner':<10} {'window':<6} " + " ".join(f"{key:>12}" for key, _ in GROUPS)
                    + f" {'cells':>12}\n")
        for corner in corners:
            for name in windows:
                sums = group_power(instances[corner, name], classes, macros)
                cells = power[corner, name][0]
                if abs(sum(sums.values()) - cells) > 0.01 * cells:
                    fail_to_run(f"the {corner} {name} groups add to {sum(sums.values()) * 1000:.4f} mW, "
                                f"not {cells * 1000:.4f} mW")
                table.write(f"{corner:<10} {name:<6} " + " ".join(f"{sums[key] * 1000:12.4f}" for key, _ in GROUPS)
                            + f" {cells * 1000:12.4f}\n")
        counts = {key: sum(1 for value in classes.values() if value == key) for key, _ in GROUPS}
        table.write("\ninstances " + " ".join(f"{key} {counts[key]}" for key, _ in GROUPS) + "\n")
        table.write("mW of standard cells; groups: "
                    + ", ".join(f"{key} = {label}" for key, label in GROUPS) + "\n")
    print(open(groups_path).read().rstrip())

    failed = False
    for corner in corners:
        for name in windows:
            cells, macro, annotated = power[corner, name]
            start, end = windows[name]
            print(f"INFO idle_power {options.revision} {corner} {name}: {start / 1000:.3f} to {end / 1000:.3f} ns, "
                  f"standard cells {cells * 1000:.4f} mW (macros {macro * 1000:.4f} mW, not counted), "
                  f"{annotated} pins from the VCD, {unknown[name]} signals unknown at the start")
        full, idle = power[corner, "full"][0], power[corner, "idle"][0]
        if full <= 0:
            fail_to_run(f"full-load standard-cell power at {corner} is not positive")
        ratio = 100.0 * idle / full
        verdict = "PASS" if ratio <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} idle_power {options.revision} mcr_top and 4 x mcr_part at {corner}: "
              f"idle {idle * 1000:.4f} mW over full load {full * 1000:.4f} mW = {ratio:.2f}% "
              f"limit {options.limit:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
