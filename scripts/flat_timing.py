#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py    Flat timing, insertion and skew over the levels
# ----------------------------------------------------------------------
"""Exit 0 when every check passes, 1 when one fails, 2 when a session
could not be run or read."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

# ----------------------------------------------------------------------
# Modes, clocks and limits
# ----------------------------------------------------------------------

MODES = ("func", "shift")
CLOCKS = ("clk", "ring_clk")
CORNERS = {"slow": ("max", "min"), "fast": ("min",)}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECK_NAMES = {"max": "setup", "min": "hold"}

INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def fail_to_run(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(2)


def mode_file(text):
    mode, _, path = text.partition("=")
    if mode not in MODES or not path:
        raise argparse.ArgumentTypeError(f"expected MODE=SDC with MODE one of {', '.join(MODES)}: {text}")
    return mode, path


def run_session(command, env, log_path):
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env).returncode
    return status, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sdc", type=mode_file, action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    timer = shlex.split(os.environ.get("FLAT_TIMER", ""))
    if not timer:
        fail_to_run("FLAT_TIMER names no timing command")

    sdcs = dict(options.sdc)
    missing = [mode for mode in MODES if mode not in sdcs]
    if missing:
        fail_to_run(f"no constraints for the mode {', '.join(missing)}")

    inputs = list(sdcs.values()) + [options.part_netlist, options.part_spef] + options.slow_libs + options.fast_libs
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

    # ------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------

    # One session for each mode and corner. A session with both corners
    # loaded mixes their clock latencies, which hides hold misses.
    libs = {"slow": options.slow_libs, "fast": options.fast_libs}
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        for mode in MODES:
            for corner in CORNERS:
                env = dict(os.environ, FLAT_DESIGN=design, FLAT_NETLISTS=" ".join(netlists),
                           FLAT_LIBS=" ".join(libs[corner]), FLAT_SPEF=spef, FLAT_PART_SPEF=options.part_spef,
                           FLAT_PARTITIONS=" ".join(partitions), FLAT_SDC=sdcs[mode], FLAT_MODE=mode,
                           FLAT_CORNER=corner, FLAT_REPORTS=options.build)
                log_path = os.path.join(options.build, f"{mode}_{corner}.log")
                future = pool.submit(run_session, timer + ["scripts/flat_timing.tcl"], env, log_path)
                sessions[(mode, corner)] = (future, log_path)

    figures, paths = {}, {}
    for (mode, corner), (future, log_path) in sessions.items():
        status, seconds = future.result()
        text = open(log_path).read()
        if status != 0 or not re.search(r"^FLAT DONE\s*$", text, re.M):
            errors = [line for line in text.splitlines() if line.startswith(("ERROR", "Error", "[ERROR"))]
            print("\n".join(errors[-10:]))
            fail_to_run(f"the {mode} {corner} session failed (exit {status}), log in {log_path}")
        figures[mode, corner] = {m.group(1): m.group(2) for m in re.finditer(r"^FIGURE (\S+) (\S+)\s*$", text, re.M)}
        figures[mode, corner]["seconds"] = f"{seconds:.0f}"
        for m in re.finditer(r"^PATH (\S+) (\S+) (\S+) (\S+)\s*$", text, re.M):
            paths[mode, corner, m.group(1), m.group(2)] = (m.group(3), m.group(4))

    def raw(mode, corner, name):
        try:
            return figures[mode, corner][name]
        except KeyError:
            fail_to_run(f"no figure {name} in the {mode} {corner} session")

    def number(mode, corner, name):
        try:
            return float(raw(mode, corner, name))
        except ValueError:
            fail_to_run(f"figure {name} of the {mode} {corner} session is not a number")

    failed = 0
    slack_rows, clock_rows = [], []

    def judge(passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} flat_timing {design}: {text}")

    # ------------------------------------------------------------------
    # Inputs as read
    # ------------------------------------------------------------------

    for mode in MODES:
        for corner in CORNERS:
            where = f"{mode} {CORNER_NAMES[corner]}"
            read = number(mode, corner, "partitions")
            judge(read == len(partitions), f"{where}: {read:.0f} partition SPEFs read under their instances "
                                           f"(expected {len(partitions)})")
            loaded = number(mode, corner, "unannotated_loaded_drivers")
            judge(loaded == 0, f"{where}: {loaded:.0f} loaded drivers without parasitics "
                               f"({number(mode, corner, 'unannotated_drivers'):.0f} unannotated in all) limit 0")
            found = raw(mode, corner, "clocks").split(",")
            judge(sorted(found) == sorted(CLOCKS), f"{where}: clocks {' '.join(found)} "
                                                   f"(expected {' '.join(CLOCKS)})")
            lines = number(mode, corner, "setup_check_lines")
            judge(lines == 0, f"{where}: {lines:.0f} lines of unclocked registers, unconstrained endpoints "
                              f"or loops (check_setup_{mode}_{corner}.rpt) limit 0")

    # ------------------------------------------------------------------
    # Slack for each clock
    # ------------------------------------------------------------------

    for mode in MODES:
        for corner, checks in CORNERS.items():
            for check in checks:
                where = f"{CHECK_NAMES[check]} at {CORNER_NAMES[corner]}, {mode}"
                worst_of_clocks = None
                for clock in CLOCKS:
                    if raw(mode, corner, f"{clock}_{check}_wns") == "none":
                        judge(False, f"{where}, {clock}: no path timed")
                        continue
                    wns = number(mode, corner, f"{clock}_{check}_wns")
                    tns = number(mode, corner, f"{clock}_{check}_tns")
                    count = number(mode, corner, f"{clock}_{check}_failing")
                    start, end = paths.get((mode, corner, clock, check), ("?", "?"))
                    judge(wns >= 0 and tns == 0, f"{where}, {clock}: WNS {wns:.2f} ps, TNS {tns:.2f} ps "
                                                 f"over {count:.0f} endpoints limit 0, worst {start} to {end}")
                    worst_of_clocks = wns if worst_of_clocks is None else min(worst_of_clocks, wns)
                    slack_rows.append((mode, clock, CORNER_NAMES[corner], CHECK_NAMES[check],
                                       f"{wns:.2f}", f"{tns:.2f}", f"{count:.0f}", f"{start} to {end}"))
                wns = raw(mode, corner, f"{check}_wns")
                if worst_of_clocks is not None and wns not in ("INF", "-INF"):
                    judge(float(wns) >= worst_of_clocks - 0.01,
                          f"{where}: worst path over all clocks {float(wns):.2f} ps, "
                          f"worst of the clocks {worst_of_clocks:.2f} ps (a worse one is captured by no clock)")

    # ------------------------------------------------------------------
    # Clock arrival at every register
    # ------------------------------------------------------------------

    # The limits hold at SS. The FF figures are printed for comparison.
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                registers = number(mode, corner, f"{clock}_registers")
                if registers == 0:
                    judge(False, f"{mode} {CORNER_NAMES[corner]}: no register on {clock}")
                    continue
                insertion = number(mode, corner, f"{clock}_registers_insertion_max")
                macros = number(mode, corner, f"{clock}_macros")
                if macros > 0:
                    insertion = max(insertion, number(mode, corner, f"{clock}_macros_insertion_max"))
                low = number(mode, corner, f"{clock}_registers_arrival_min")
                high = number(mode, corner, f"{clock}_registers_arrival_max")
                clock_rows.append((mode, clock, CORNER_NAMES[corner], f"{registers:.0f}", f"{macros:.0f}",
                                   f"{insertion:.1f}", f"{high - low:.1f}"))
                where = f"{clock} at {CORNER_NAMES[corner]}, {mode}"
                if corner != "slow":
                    print(f"INFO flat_timing {design}: {where} over {registers:.0f} registers and {macros:.0f} "
                          f"macros: insertion {insertion:.1f} ps, skew {high - low:.1f} ps")
                    continue
                judge(insertion <= INSERTION_LIMIT, f"{where}: insertion over {registers:.0f} registers and "
                                                    f"{macros:.0f} macros {insertion:.1f} ps limit "
                                                    f"{INSERTION_LIMIT:g} ps")
                judge(high - low <= SKEW_LIMIT, f"{where}: skew over {registers:.0f} registers {high - low:.1f} ps "
                                                f"({low:.1f} to {high:.1f} ps) limit {SKEW_LIMIT:g} ps")
                if macros > 0:
                    print(f"INFO flat_timing {design}: {where} over {macros:.0f} macro clock pins: "
                          f"{number(mode, corner, f'{clock}_macros_arrival_min'):.1f} to "
                          f"{number(mode, corner, f'{clock}_macros_arrival_max'):.1f} ps")

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------

    lines = [f"{design}  {' '.join(netlists)}", ""]
    lines.append(f"{'mode':<6} {'clock':<9} {'corner':<6} {'check':<6} {'WNS':>9} {'TNS':>12} {'fail':>6}  worst path")
    lines += [f"{r[0]:<6} {r[1]:<9} {r[2]:<6} {r[3]:<6} {r[4]:>9} {r[5]:>12} {r[6]:>6}  {r[7]}" for r in slack_rows]
    lines.append("")
    lines.append(f"{'mode':<6} {'clock':<9} {'corner':<6} {'regs':>6} {'macros':>6} {'insertion':>9} {'skew':>6}")
    lines += [f"{r[0]:<6} {r[1]:<9} {r[2]:<6} {r[3]:>6} {r[4]:>6} {r[5]:>9} {r[6]:>6}" for r in clock_rows]
    lines.append("")
    lines += [f"session {mode} {CORNER_NAMES[corner]}: {raw(mode, corner, 'seconds')} s"
              for mode in MODES for corner in CORNERS]
    summary = "\n".join(lines)
    with open(os.path.join(options.build, "summary.txt"), "w") as channel:
        channel.write(summary + "\n")
    print(summary)

    print(f"{'FAIL' if failed else 'PASS'} flat_timing {options.level}: {failed} of the checks failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
