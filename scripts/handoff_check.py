#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py    Read-back of one level's hand-off views
# ----------------------------------------------------------------------
"""Usage: handoff_check.py --level part|top --views DIR --build DIR
--session TEMPLATE --sdc SDC --lefs LEF ... --slow-libs LIB ...
--typical-libs LIB ... --fast-libs LIB ... [--top-netlist V]

Exit 0 when every item passes, 1 when one fails, 2 when a session could
not be run or read."""

import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
DESIGNS = {"part": "mcr_part", "top": "mcr_top"}
ESTIMATE_CELLS = ["fakeregfile_64x64", "fakeram7_2048x39"]

# The model's arcs come from the flat timing of the same layout, corner
# and constraints, but its tables are interpolated linearly between load
# and slew points, and the top's arcs stack its own tables on the
# partition's. 5 ps stays under the 8 ps hold uncertainty that the level
# above adds at every register.
TOLERANCE_PS = 5.0

# The kit's FF cells run at about 0.6 of the SS delay. A fast view that
# had taken the slow corner's delays would read near 1.0.
CORNER_RATIO_MAX = 0.8

UNCONSTRAINED = 1e29


def fail_to_run(message):
    print(f"FAIL handoff_check: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# View parsers
# ----------------------------------------------------------------------

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    high, low = int(msb), int(lsb)
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path, design):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        fail_to_run(f"no module {design} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports, order = {}, []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        order.append((direction, name, msb, lsb))
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    return ports, order


def lef_pins(path, design):
    pins, size = {}, None
    inside, current = False, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": None, "use": "SIGNAL"}
        elif current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1].lower()
        elif current and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
    return pins, size


def liberty_pins(path, design):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    start = re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text)
    if not start:
        return None
    pins, current = {}, None
    for match in re.finditer(r'(?<![\w_])(pg_pin|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)|direction\s*:\s*(\w+)', text[start.end():]):
        kind, name, direction = match.groups()
        if kind == "pin":
            current = name
            pins.setdefault(current, None)
        elif kind in ("pg_pin", "bus"):
            current = None
        elif direction and current and pins[current] is None:
            pins[current] = direction
    return pins


def minimum_periods(path, design):
    """Each clock pin's largest minimum_period constraint in the view."""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    start = re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text)
    if not start:
        return None
    periods = {}
    chunks = re.split(r'(?<![\w_])pin\s*\(\s*"?([^")]+)"?\s*\)', text[start.end():])
    for name, body in zip(chunks[1::2], chunks[2::2]):
        for match in re.finditer(r"timing_type\s*:\s*minimum_period\s*;", body):
            group = body[match.end():]
            following = re.search(r"(?<![\w_])timing\s*\(", group)
            if following:
                group = group[:following.start()]
            values = [float(value) for found in re.findall(r'values\s*\(\s*"([^"]*)"', group)
                      for value in found.split(",")]
            if values:
                periods[name] = max(values + [periods.get(name, 0.0)])
    return periods


def latency_free_ports(path):
    """Ports under a set_max_delay -ignore_clock_latency: the model's check
    arcs carry the capture clock's latency, so it cannot hold them."""
    text = re.sub(r"\\\n", " ", open(path).read())
    names = set()
    for line in text.splitlines():
        if line.lstrip().startswith("set_max_delay") and "-ignore_clock_latency" in line:
            match = re.search(r"-from\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                names.update(match.group(1).split())
    return names


def compare_names(label, expected, found, judge):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    text = f"{label}: {len(found)} pins, {len(missing)} missing, {len(extra)} not in the netlist"
    if missing:
        text += f" (missing {', '.join(missing[:4])})"
    if extra:
        text += f" (extra {', '.join(extra[:4])})"
    judge(not missing and not extra, text)
    wrong = sorted(name for name in set(expected) & set(found) if found[name] != expected[name])
    judge(not wrong, f"{label}: {len(wrong)} pins with another direction than the netlist's"
                     + (f" ({', '.join(wrong[:4])})" if wrong else ""))


# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

def run_session(template, build, name, environment):
    out = os.path.join(build, f"{name}.txt")
    log = os.path.join(build, f"{name}.log")
    for path in (out, log):
        if os.path.exists(path):
            os.remove(path)
    command = template.replace("{script}", "scripts/handoff_check.tcl").replace("{log}", log)
    status = subprocess.run(["bash", "-c", command], env=dict(os.environ, CHECK_OUT=out, **environment),
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    lines = open(out).read().splitlines() if os.path.exists(out) else []
    if status != 0 or "DONE" not in lines:
        return name, None, f"session {name} failed (exit {status}), log in {log}"
    return name, lines, None


def read_session(lines):
    result = {"fail": [], "figures": {}, "ports": {}, "clock_ports": [], "bounded": {}}
    for line in lines:
        words = line.split()
        if words[0] == "FAIL":
            result["fail"].append(" ".join(words[1:]))
        elif words[0] == "FIGURE":
            result["figures"][words[1]] = words[2:]
        elif words[0] == "CLOCKPORT":
            result["clock_ports"].append(words[1])
        elif words[0] == "BOUNDED":
            result["bounded"][words[1]] = float(words[2])
        elif words[0] == "PORT":
            name, direction, slack_max, slack_min, arrival_max, arrival_min, estimates = words[1:8]
            result["ports"][name] = {
                "direction": direction,
                "max": float(slack_max), "min": float(slack_min),
                "arrival_max": None if arrival_max == "-" else float(arrival_max),
                "arrival_min": None if arrival_min == "-" else float(arrival_min),
                "estimates": [] if estimates == "-" else estimates.split(","),
            }
    return result


def write_wrapper(path, design, order):
    with open(path, "w") as stream:
        stream.write(f"module {design}_wrap ({', '.join(name for _, name, _, _ in order)});\n")
        for direction, name, msb, lsb in order:
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            stream.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for _, name, _, _ in order)
        stream.write(f"  {design} u_block ({connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=list(DESIGNS), required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--session", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typical-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = DESIGNS[options.level]
    os.makedirs(options.build, exist_ok=True)
    failed = 0

    def judge(passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} handoff {design}: {text}")

    # ------------------------------------------------------------------
    # Views present
    # ------------------------------------------------------------------

    views = {"gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v",
             "sdc_func": f"{design}_func.sdc", "sdc_shift": f"{design}_shift.sdc"}
    for corner in CORNERS:
        views[f"lib_{corner}"] = f"{design}_{corner}.lib"
        views[f"spef_{corner}"] = f"{design}_{corner}.spef"
    views = {key: os.path.join(options.views, name) for key, name in views.items()}
    absent = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    judge(not absent, f"{len(views) - len(absent)} of {len(views)} views present"
                      + (f" (absent {', '.join(os.path.basename(path) for path in absent)})" if absent else ""))
    if absent:
        sys.exit(1)
    for path in options.lefs + options.slow_libs + options.typical_libs + options.fast_libs:
        if not os.path.isfile(path):
            fail_to_run(f"missing input {path}")
    if options.level == "part" and not (options.top_netlist and os.path.isfile(options.top_netlist)):
        fail_to_run("the partition is read against the top's netlist: give --top-netlist")

    # ------------------------------------------------------------------
    # Pin lists
    # ------------------------------------------------------------------

    ports, order = netlist_ports(views["netlist"], design)
    pins, size = lef_pins(views["lef"], design)
    signal_pins = {name: pin["direction"] for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    compare_names("LEF against the netlist's ports", ports, signal_pins, judge)
    judge(supplies == ["VDD", "VSS"], f"LEF supply pins {' '.join(supplies) or 'none'} (VDD VSS expected)")
    for corner in CORNERS:
        found = liberty_pins(views[f"lib_{corner}"], design)
        if found is None:
            judge(False, f"Liberty {corner}: no cell {design}")
            continue
        compare_names(f"Liberty {corner} against the netlist's ports", ports, found, judge)

    # Each view is its own corner's: a session that loaded a second corner
    # beside the one written gives the view that corner's minimum periods
    periods = {corner: minimum_periods(views[f"lib_{corner}"], design) or {} for corner in CORNERS}
    clocks = sorted(set(periods["slow"]) | set(periods["typical"]) | set(periods["fast"]))
    judge(bool(clocks), f"minimum period arcs in the views: {', '.join(clocks) or 'none'}")
    for clock in clocks:
        slow, typical, fast = (periods[corner].get(clock) for corner in ("slow", "typical", "fast"))
        if None in (slow, typical, fast):
            judge(False, f"minimum period of {clock}: not in every corner's view")
            continue
        ratio = fast / slow
        judge(ratio <= CORNER_RATIO_MAX and fast < typical < slow,
              f"minimum period of {clock}: slow {slow:.1f} ps, typical {typical:.1f} ps, fast {fast:.1f} ps, "
              f"fast over slow {ratio:.2f} limit {CORNER_RATIO_MAX:g}")

    # ------------------------------------------------------------------
    # GDS
    # ------------------------------------------------------------------

    try:
        import klayout.db as db
    except ImportError:
        fail_to_run("the GDS is read with the klayout module, which this Python lacks")
    layout = db.Layout()
    layout.read(views["gds"])
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [design], f"GDS top cell {' '.join(tops)} ({design} expected)")
    if tops == [design] and size:
        box = layout.top_cell().dbbox()
        width, height = box.width(), box.height()
        judge(abs(width - size[0]) < 0.001 and abs(height - size[1]) < 0.001 and abs(box.left) < 0.001
              and abs(box.bottom) < 0.001,
              f"GDS extent {width:.3f} x {height:.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
              f"LEF outline {size[0]:.3f} x {size[1]:.3f} um")
        labels = set()
        for layer in layout.layer_indexes():
            for shape in layout.top_cell().shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
        unlabelled = sorted(set(signal_pins) - labels)
        judge(not unlabelled, f"GDS labels {len(set(signal_pins) & labels)} of {len(signal_pins)} signal pins"
                              + (f" (unlabelled {', '.join(unlabelled[:4])})" if unlabelled else ""))

    # ------------------------------------------------------------------
    # Timing sessions
    # ------------------------------------------------------------------

    # The project's constraints without the port drivers, as the views
    # were written from them
    check_sdc = os.path.join(options.build, f"{design}_views.sdc")
    with open(check_sdc, "w") as stream:
        stream.writelines(line for line in open(options.sdc) if "set_driving_cell" not in line)

    wrapper = os.path.join(options.build, f"{design}_wrap.v")
    write_wrapper(wrapper, design, order)

    tech_lef = options.lefs[0]
    corner_libs = {"slow": options.slow_libs, "typical": options.typical_libs, "fast": options.fast_libs}
    common = {"CHECK_DESIGN": design, "CHECK_ESTIMATE_CELLS": " ".join(ESTIMATE_CELLS)}
    sessions = {}
    for corner in CORNERS:
        sessions[f"flat_{corner}"] = dict(common, CHECK_MODE="flat", CHECK_LINK=design,
                                          CHECK_LEFS=" ".join(options.lefs), CHECK_LIBS=" ".join(corner_libs[corner]),
                                          CHECK_NETLISTS=views["netlist"], CHECK_SPEF=views[f"spef_{corner}"],
                                          CHECK_SDC=check_sdc)
        sessions[f"model_{corner}"] = dict(common, CHECK_MODE="model", CHECK_LINK=f"{design}_wrap",
                                           CHECK_LEFS=f"{tech_lef} {views['lef']}", CHECK_LIBS=views[f"lib_{corner}"],
                                           CHECK_NETLISTS=wrapper, CHECK_SDC=check_sdc)
    for mode in ("func", "shift"):
        sessions[f"sdc_{mode}"] = dict(common, CHECK_MODE="sdc", CHECK_LINK=design,
                                       CHECK_LEFS=" ".join(options.lefs), CHECK_LIBS=" ".join(options.slow_libs),
                                       CHECK_NETLISTS=views["netlist"], CHECK_SPEF=views["spef_slow"],
                                       CHECK_SDC=views[f"sdc_{mode}"])
    if options.level == "part":
        top_lefs = [lef for lef in options.lefs] + [views["lef"]]
        top_libs = [lib for lib in options.slow_libs] + [views["lib_slow"]]
        sessions["link_top"] = dict(common, CHECK_MODE="link", CHECK_LINK="mcr_top",
                                    CHECK_LEFS=" ".join(top_lefs), CHECK_LIBS=" ".join(top_libs),
                                    CHECK_NETLISTS=options.top_netlist)

    results, errors = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_session, options.session, options.build, name, environment)
                   for name, environment in sessions.items()]
        for future in concurrent.futures.as_completed(futures):
            name, lines, error = future.result()
            if error:
                errors.append(error)
            else:
                results[name] = read_session(lines)
    if errors:
        print("\n".join(errors))
        fail_to_run(f"{len(errors)} of {len(sessions)} sessions could not be run")

    for name in sorted(results):
        for text in results[name]["fail"]:
            judge(False, f"{name}: {text}")

    def figure(name, key):
        values = results[name]["figures"].get(key)
        if values is None:
            return None
        return values

    # Links against the netlists
    if options.level == "part" and not results["link_top"]["fail"]:
        instances = int(figure("link_top", "instances")[0])
        opened = figure("link_top", "open_pins")
        judge(instances == 4, f"top netlist linked with the partition's LEF and Liberty: {instances} instances (4 expected)")
        judge(opened[0] == "0", f"top netlist: {opened[0]} partition pins without a net " + " ".join(opened[1:]))
    for corner in CORNERS:
        name = f"model_{corner}"
        if results[name]["fail"]:
            continue
        opened = figure(name, "open_pins")
        judge(opened[0] == "0", f"{corner}: ports wired to the LEF and Liberty block, {opened[0]} pins without a net")
        name = f"flat_{corner}"
        if not results[name]["fail"]:
            loaded, unannotated = figure(name, "unannotated_drivers")[:2]
            judge(loaded == "0", f"{corner}: SPEF leaves {loaded} loaded drivers unannotated "
                                 f"({unannotated} in all)")

    # Written constraints of each mode
    for mode in ("func", "shift"):
        name = f"sdc_{mode}"
        if results[name]["fail"]:
            continue
        clocks = int(figure(name, "clocks")[0])
        judge(clocks == 2, f"SDC {mode} read on the netlist and SPEF: {clocks} clocks, "
                           f"setup WNS {figure(name, 'setup_wns')[0]} ps, hold WNS {figure(name, 'hold_wns')[0]} ps (slow)")

    # ------------------------------------------------------------------
    # Port arcs against flat timing
    # ------------------------------------------------------------------

    excepted = latency_free_ports(options.sdc)
    if excepted:
        print(f"INFO handoff {design}: setup not compared at {', '.join(sorted(excepted))}, whose max delay "
              f"ignores clock latency; the model's figure there is later by the capture clock's latency")
    report = open(os.path.join(options.build, "ports.txt"), "w")
    report.write("# corner port direction flat_max model_max flat_min model_min\n")
    for corner in CORNERS:
        flat, model = results[f"flat_{corner}"], results[f"model_{corner}"]
        if flat["fail"] or model["fail"]:
            judge(False, f"{corner}: arcs not compared, a session failed")
            continue
        missing = sorted(set(flat["ports"]) - set(model["ports"]))
        judge(not missing, f"{corner}: {len(flat['ports'])} ports timed flat, {len(missing)} without a model figure"
                           + (f" ({', '.join(missing[:4])})" if missing else ""))
        # Where a path under a latency-free max delay is a port's worst, the
        # flat figure is taken over the port's other paths, and the bounded
        # path must still meet its own delay
        bounded = flat["bounded"]
        if bounded:
            listed = ", ".join(f"{name} {slack:+.2f} ps" for name, slack in sorted(bounded.items())[:4])
            late = sorted(name for name, slack in bounded.items() if slack < 0)
            judge(not late, f"{corner} setup: {len(bounded)} ports whose worst path is bounded by a max delay "
                            f"that ignores clock latency, compared over their other paths ({listed})"
                            + (f", {len(late)} late ({', '.join(late[:4])})" if late else ""))
        for side, label in (("max", "setup"), ("min", "hold")):
            worst, worst_port, compared, beyond, open_both, one_sided = 0.0, "-", 0, [], 0, []
            for name in sorted(flat["ports"]):
                if name not in model["ports"]:
                    continue
                a, b = flat["ports"][name][side], model["ports"][name][side]
                if side == "max" and name in excepted:
                    continue
                if a > UNCONSTRAINED and b > UNCONSTRAINED:
                    open_both += 1
                    continue
                if (a > UNCONSTRAINED) != (b > UNCONSTRAINED):
                    one_sided.append(name)
                    continue
                compared += 1
                difference = b - a
                if abs(difference) > abs(worst):
                    worst, worst_port = difference, name
                if abs(difference) > TOLERANCE_PS:
                    beyond.append(name)
            judge(not beyond and not one_sided,
                  f"{corner} {label}: {compared} port slacks compared, model minus flat worst {worst:+.2f} ps "
                  f"at {worst_port}, {len(beyond)} beyond {TOLERANCE_PS:g} ps, {len(one_sided)} timed on one "
                  f"side only, {open_both} untimed in both"
                  + (f" ({', '.join((beyond + one_sided)[:4])})" if beyond or one_sided else ""))
        for name in sorted(flat["ports"]):
            if name in model["ports"]:
                a, b = flat["ports"][name], model["ports"][name]
                report.write(f"{corner} {name} {a['direction']} {a['max']:.2f} {b['max']:.2f} "
                             f"{a['min']:.2f} {b['min']:.2f}\n")
    report.close()

    # Each corner's own delays: clock to output of the model at every
    # output, fast against slow
    slow, fast, typical = (results[f"model_{corner}"] for corner in ("slow", "fast", "typical"))
    if not (slow["fail"] or fast["fail"] or typical["fail"]):
        def latest(result):
            values = [(port["arrival_max"], name) for name, port in result["ports"].items()
                      if port["direction"] == "output" and port["arrival_max"] is not None]
            return max(values) if values else (None, "-")
        slow_late, slow_port = latest(slow)
        fast_late, _ = latest(fast)
        typical_late, _ = latest(typical)
        if slow_late and fast_late:
            ratio = fast_late / slow_late
            judge(ratio <= CORNER_RATIO_MAX and fast_late < typical_late < slow_late,
                  f"latest clock to output: slow {slow_late:.1f} ps ({slow_port}), typical {typical_late:.1f} ps, "
                  f"fast {fast_late:.1f} ps, fast over slow {ratio:.2f} limit {CORNER_RATIO_MAX:g}")
        else:
            judge(False, "no clock-to-output figure in the model sessions")

    # ------------------------------------------------------------------
    # Figures that rest on typical-only macro views
    # ------------------------------------------------------------------

    flat = results["flat_slow"]
    if not flat["fail"]:
        groups = {}
        for name, port in flat["ports"].items():
            if port["estimates"]:
                bus = re.sub(r"\[\d+\]$", "", name)
                groups.setdefault(bus, [0, set()])
                groups[bus][0] += 1
                groups[bus][1].update(port["estimates"])
        with open(os.path.join(options.build, "estimates.txt"), "w") as stream:
            for bus in sorted(groups):
                stream.write(f"{bus} {groups[bus][0]} {','.join(sorted(groups[bus][1]))}\n")
        if groups:
            text = ", ".join(f"{bus} ({count})" for bus, (count, _) in sorted(groups.items()))
            print(f"INFO handoff {design}: ports whose worst path passes a typical-only macro: {text}")
        else:
            print(f"INFO handoff {design}: no port's worst path passes a typical-only macro")

    print(f"{'FAIL' if failed else 'PASS'} handoff {design}: {failed} of the checks failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
