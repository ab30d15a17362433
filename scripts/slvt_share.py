#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py    SLVT share of the final netlists
# ----------------------------------------------------------------------
"""Usage: slvt_share.py [--limit PERCENT] --part NETLIST [--top NETLIST]

Exit 0 when every level and the total are at or below the limit, 1 when
one is above it, 2 when a netlist is missing or cannot be read."""

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}

# Fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)$")
BLOCKS = {"fakeregfile_64x64", "fakeram7_2048x39", "mcr_part"}


class Unreadable(Exception):
    pass


def count(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no netlist {path}")
    flavours = collections.Counter()
    blocks = collections.Counter()
    physical = 0
    modules = 0
    # Every statement must be a declaration or an instance; a statement
    # starts on the line after one that ends with a semicolon
    starts_statement = True
    for number, text in enumerate(open(path), 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//"):
            continue
        first = starts_statement
        starts_statement = stripped.endswith(";")
        if not first:
            continue
        word = stripped.split()[0].rstrip("(;")
        if word == "module":
            modules += 1
            continue
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(stripped)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {stripped[:80]}")
        master = match.group(1)
        cell = CELL.match(master)
        if cell:
            if PHYSICAL.match(cell.group(1)):
                physical += 1
            else:
                flavours[cell.group(2)] += 1
        elif master in BLOCKS:
            blocks[master] += 1
        else:
            raise Unreadable(f"{path}:{number}: instance of unknown master {master}")
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, a flat netlist has one")
    if sum(flavours.values()) == 0:
        raise Unreadable(f"{path}: no standard cell found")
    return flavours, blocks, physical


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def line(verdict, name, flavours, limit, note=""):
    print(f"{verdict} slvt_share {name}: {share(flavours):.2f}% "
          f"({flavours['SL']} SLVT of {sum(flavours.values())} cells; "
          f"LVT {flavours['L']}, RVT {flavours['R']}{note}) limit {limit:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top")
    options = parser.parse_args()

    failed = False
    try:
        part, _, part_physical = count(options.part)
    except Unreadable as error:
        print(f"FAIL slvt_share: {error}")
        sys.exit(2)
    verdict = "PASS" if share(part) <= options.limit else "FAIL"
    failed |= verdict == "FAIL"
    line(verdict, "mcr_part", part, options.limit, f", {part_physical} fill, decap and tap cells not counted")
    if options.top is None:
        sys.exit(1 if failed else 0)

    try:
        top, blocks, top_physical = count(options.top)
    except Unreadable as error:
        print(f"FAIL slvt_share: {error}")
        sys.exit(2)
    copies = blocks["mcr_part"]
    if copies != 4:
        print(f"FAIL slvt_share: {options.top} instantiates mcr_part {copies} times, not 4")
        sys.exit(2)
    verdict = "PASS" if share(top) <= options.limit else "FAIL"
    failed |= verdict == "FAIL"
    line(verdict, "mcr_top", top, options.limit, f", {top_physical} fill, decap and tap cells not counted")

    total = top.copy()
    for flavour, number in part.items():
        total[flavour] += copies * number
    verdict = "PASS" if share(total) <= options.limit else "FAIL"
    failed |= verdict == "FAIL"
    line(verdict, "total", total, options.limit, f", top and {copies} partitions")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
