#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_power.py    Idle against full-load power of the partition
# ----------------------------------------------------------------------
"""Usage: idle_power.py --build DIR --files LIST --netlist V --spef SPEF
--sdc SDC --corner NAME LIB ... [--corner ...] [--limit PERCENT]
[--figures LOG]

Runs the workload test with the partitions as their final netlist, cuts
the activity of u_part0 into the bench's full-load and idle windows and
takes the standard-cell power of each at every corner given. Exit 0 when
idle is at or below the limit at every corner, 1 when above, 2 when a
step could not run."""

import argparse
import os
import re
import subprocess
import sys

SCOPE = "mcr_tb/dut/u_part0"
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
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--figures", help="bench log to take the windows from in place of the run's own")
    options = parser.parse_args()

    corners = {corner[0]: corner[1:] for corner in options.corner}
    if any(not libs for libs in corners.values()):
        fail_to_run("a corner without libraries")
    for path in [options.files, options.netlist, options.spef, options.sdc] + sum(corners.values(), []):
        if not os.path.isfile(path):
            fail_to_run(f"missing input {path}")
    simulator = os.environ.get("NETLIST_SIM")
    if not simulator:
        fail_to_run("NETLIST_SIM must name the netlist simulator (tools/own.mk)")
    os.makedirs(options.build, exist_ok=True)

    # Workload on the partitions' netlist
    vcd_path = os.path.join(options.build, "partition.vcd")
    sim_log = os.path.join(options.build, "sim.log")
    status = run([simulator, options.files, "mcr_tb", "+test=workload", "+ring_ns=10",
                  f"+dump_file={vcd_path}"], sim_log)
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
            env = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_NETLIST=options.netlist,
                       POWER_SPEF=options.spef, POWER_SDC=options.sdc, POWER_VCD=paths[name],
                       POWER_SCOPE=SCOPE, POWER_REPORT=os.path.join(options.build, f"power_{key}.rpt"))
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
        except (KeyError, ValueError):
            fail_to_run(f"unparsed power figures in {log_path}")
        if unannotated:
            fail_to_run(f"{unannotated} pins without activity from the VCD in {log_path}")
        power[corner, name] = (total - macro, macro, annotated)

    failed = False
    for corner in corners:
        for name in windows:
            cells, macro, annotated = power[corner, name]
            start, end = windows[name]
            print(f"INFO idle_power {corner} {name}: {start / 1000:.3f} to {end / 1000:.3f} ns, standard cells "
                  f"{cells * 1000:.4f} mW (queue macros {macro * 1000:.4f} mW, not counted), "
                  f"{annotated} pins from the VCD, {unknown[name]} signals unknown at the start")
        full, idle = power[corner, "full"][0], power[corner, "idle"][0]
        if full <= 0:
            fail_to_run(f"full-load standard-cell power at {corner} is not positive")
        ratio = 100.0 * idle / full
        verdict = "PASS" if ratio <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} idle_power mcr_part u_part0 at {corner}: idle {idle * 1000:.4f} mW over full load "
              f"{full * 1000:.4f} mW = {ratio:.2f}% limit {options.limit:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
