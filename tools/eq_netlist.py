#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eq_netlist.py    Netlist copy for the equivalence check
# ----------------------------------------------------------------------

"""Copy a layout netlist without the scan outputs and physical cells.

The reference leaves the scan outputs out (gatesyn ref --remove-port),
so the copy turns them into plain wires. Tap and end cap cells carry no
logic and have no timing view that eqcheck reads.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = sys.argv[3].split(",")
    physical = re.compile(sys.argv[4])

    text = open(source).read()

    for port in ports:
        text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*)\)", lambda m: m.group(1) + drop_port(m.group(2), port) + ")",
                      text, count=1)
        text = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                      lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + port + ";", text, count=1,
                      flags=re.M)

    kept = []
    removed = 0
    for statement in re.split(r"(?<=;)\n", text):
        head = statement.lstrip().split(" ", 1)[0]
        if physical.fullmatch(head):
            removed += 1
            continue
        kept.append(statement)
    open(target, "w").write("\n".join(kept))
    print(f"{target}: {removed} physical cells removed, ports {', '.join(ports)} made wires")


def drop_port(port_list, port):
    names = [name.strip() for name in port_list.split(",")]
    return ",\n    ".join(name for name in names if name != port)


if __name__ == "__main__":
    main()
