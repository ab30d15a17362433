#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py    Flat timing, insertion and skew over the levels
# ----------------------------------------------------------------------
"""Usage: flat_timing.py --level part|top --build DIR --sdc SDC
--part-netlist V --part-spef SPEF [--top-netlist V --top-spef SPEF]
--slow-libs LIB ... --fast-libs LIB ...

Setup at the slow corner, hold at the fast corner, and the core clock's
insertion and skew over every register at the slow corner. Exit 0 when
all pass, 1 when one fails, 2 when a run could not be made or read."""

import argparse
import os
import re
import subprocess
import sys

INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def fail_to_run(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    options = parser.parse_args()

    inputs = [options.sdc, options.part_netlist, options.part_spef] + options.slow_libs + options.fast_libs
    if options.level == "top":
        if not options.top_netlist or not options.top_spef:
            fail_to_run("the top level needs --top-netlist and --top-spef")
        inputs += [options.top_netlist, options.top_spef]
    for path in inputs:
        if not os.path.isfile(path):
            fail_to_run(f"missing input {path}")
    os.makedirs(options.build, exist_ok=True)

    if options.level == "top":
        design, partitions = "mcr_top", PARTITIONS
        netlists = [options.part_netlist, options.top_netlist]
        spef = options.top_spef
    else:
        design, partitions = "mcr_part", []
        netlists = [options.part_netlist]
        spef = options.part_spef

    # One session a corner, so that neither corner's views leak into the other
    sessions = {}
    for corner, libs in (("slow", options.slow_libs), ("fast", options.fast_libs)):
        env = dict(os.environ, FLAT_DESIGN=design, FLAT_NETLISTS=" ".join(netlists), FLAT_LIBS=" ".join(libs),
                   FLAT_SPEF=spef, FLAT_PART_SPEF=options.part_spef, FLAT_PARTITIONS=" ".join(partitions),
                   FLAT_SDC=options.sdc, FLAT_CORNER=corner, FLAT_REPORTS=options.build)
        log_path = os.path.join(options.build, f"{corner}.log")
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                   stdout=open(log_path, "w"), stderr=subprocess.STDOUT, env=env)
        sessions[corner] = (process, log_path)

    found = {}
    for corner, (process, log_path) in sessions.items():
        status = process.wait()
        text = open(log_path).read()
        if status != 0 or not re.search(r"^FLAT DONE\s*$", text, re.M):
            errors = [line for line in text.splitlines() if line.startswith(("ERROR", "Error"))]
            print("\n".join(errors[-10:]))
            fail_to_run(f"the {corner} run failed (exit {status}), log in {log_path}")
        found[corner] = {m.group(1): m.group(2) for m in re.finditer(r"^FIGURE (\S+) (\S+)\s*$", text, re.M)}

    def number(corner, name):
        try:
            return float(found[corner][name])
        except (KeyError, ValueError):
            fail_to_run(f"no figure {name} in the {corner} run")

    failed = 0

    def judge(passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} flat_timing {design}: {text}")

    # Inputs as read
    for corner in ("slow", "fast"):
        read = number(corner, "partitions")
        judge(read == len(partitions), f"{corner}: {read:.0f} partition SPEFs read under their instances "
                                       f"(expected {len(partitions)})")
        loaded = number(corner, "unannotated_loaded_drivers")
        judge(loaded == 0, f"{corner}: {loaded:.0f} loaded drivers without parasitics "
                           f"({number(corner, 'unannotated_drivers'):.0f} unannotated in all) limit 0")

    # Slack
    wns, tns = number("slow", "max_wns"), number("slow", "max_tns")
    judge(wns >= 0 and tns == 0, f"setup at SS, func: WNS {wns:.2f} ps, TNS {tns:.2f} ps limit 0")
    wns, tns = number("fast", "min_wns"), number("fast", "min_tns")
    judge(wns >= 0 and tns == 0, f"hold at FF, func: WNS {wns:.2f} ps, TNS {tns:.2f} ps limit 0")

    # Core clock at every register
    registers = number("slow", "clk_registers")
    if registers == 0:
        fail_to_run("no register on clk")
    insertion = number("slow", "clk_registers_insertion_max")
    low, high = number("slow", "clk_registers_arrival_min"), number("slow", "clk_registers_arrival_max")
    judge(insertion <= INSERTION_LIMIT, f"clk insertion at SS over {registers:.0f} registers: "
                                        f"{insertion:.1f} ps late maximum limit {INSERTION_LIMIT:g} ps")
    judge(high - low <= SKEW_LIMIT, f"clk skew at SS over {registers:.0f} registers: {high - low:.1f} ps "
                                    f"({low:.1f} to {high:.1f} ps) limit {SKEW_LIMIT:g} ps")

    # For information: the ring clock and the queue macros' clock pins
    if number("slow", "ring_clk_registers") > 0:
        print(f"INFO flat_timing {design}: ring_clk at SS over {number('slow', 'ring_clk_registers'):.0f} "
              f"registers: insertion {number('slow', 'ring_clk_registers_insertion_max'):.1f} ps, "
              f"skew {number('slow', 'ring_clk_registers_skew'):.1f} ps")
    if number("slow", "clk_macros") > 0:
        print(f"INFO flat_timing {design}: clk at SS over {number('slow', 'clk_macros'):.0f} macro clock pins: "
              f"{number('slow', 'clk_macros_arrival_min'):.1f} to {number('slow', 'clk_macros_arrival_max'):.1f} ps")

    print(f"{'FAIL' if failed else 'PASS'} flat_timing {options.level}: {failed} of the checks failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
