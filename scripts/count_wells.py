#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_wells.py    N-wells and their taps in a merged GDS
# ----------------------------------------------------------------------
"""Usage: count_wells.py --gds GDS --block NAME --block-gds GDS [--def DEF]
                      [--report REPORT.json]

Exit 0 when every n-well of the GDS holds a tap, each copy of the block
holds the wells and taps of the block's own GDS, and every place that the
report lists lies in a well of the GDS. Exit 1 when one of these fails,
2 when a file, layer, cell or report line cannot be read."""

import argparse
import collections
import json
import os
import re
import sys

import klayout.db as db

NWELL = (1, 0)
TAP = re.compile(r"^TAPCELL_ASAP7_75t_\w+$")

# Wells are indexed in bands of half a row (0.135 um)
BAND_UM = 0.135


class Unreadable(Exception):
    pass


class Wells:
    """Merged n-well regions of a cell, each with the taps that lie in it."""

    def __init__(self, layout, cell):
        self.layout = layout
        layer = layout.find_layer(*NWELL)
        if layer is None:
            raise Unreadable(f"no NWELL layer {NWELL[0]}/{NWELL[1]} in the GDS")
        self.polygons = list(db.Region(cell.begin_shapes_rec(layer)).merged().each())
        if not self.polygons:
            raise Unreadable(f"{cell.name} holds no n-well")
        self.band = int(round(BAND_UM / layout.dbu))
        self.index = collections.defaultdict(list)
        for number, polygon in enumerate(self.polygons):
            box = polygon.bbox()
            for band in range(box.bottom // self.band, (box.top - 1) // self.band + 1):
                self.index[band].append(number)

        tap_cells = [c for c in layout.each_cell() if TAP.match(c.name)]
        if not tap_cells:
            raise Unreadable("no tap cell TAPCELL_ASAP7_75t_* in the GDS")
        self.taps = [0] * len(self.polygons)
        self.stray_taps = 0
        for tap in tap_cells:
            tap_well = tap.bbox_per_layer(layer)
            if tap_well.empty():
                raise Unreadable(f"{tap.name} draws no n-well")
            instances = cell.begin_instances_rec()
            instances.targets = [tap.cell_index()]
            while not instances.at_end():
                transform = instances.trans() * instances.inst_trans()
                number = self.find(transform * tap_well.center())
                if number is None:
                    self.stray_taps += 1
                else:
                    self.taps[number] += 1
                instances.next()

    def find(self, point):
        for number in self.index.get(point.y // self.band, []):
            polygon = self.polygons[number]
            if polygon.bbox().contains(point) and polygon.inside(point):
                return number
        return None

    def um(self, box):
        return box.to_dtype(self.layout.dbu)


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def read_def_names(path, block):
    """Instance names of the block by their lower-left corner in um."""
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    units = None
    names = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(block) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placed.match(line)
            if match:
                names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
            if line.startswith("END COMPONENTS"):
                break
    if units is None:
        raise Unreadable(f"{path}: no UNITS line")
    return {(round(x / units, 3), round(y / units, 3)): name for (x, y), name in names.items()}


def read_check(path):
    """The failing count and places of the wells item of a sign-off report."""
    if not os.path.isfile(path):
        raise Unreadable(f"no report {path}")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    items = report.get("checks", {}).get("lvs", {}).get("items", [])
    wells = [item for item in items if item.get("name") == "wells"]
    if not wells:
        raise Unreadable(f"{path}: no lvs item wells")
    text = wells[0]["text"]
    match = re.match(r"^(\d+) n-wells reach no tap", text)
    if not match:
        raise Unreadable(f"{path}: unparsed wells item: {text[:80]}")
    places = [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?) um", text)]
    if int(match.group(1)) > 0 and not places:
        raise Unreadable(f"{path}: wells item lists no place: {text[:80]}")
    return int(match.group(1)), places


def spread(numbers):
    return f"{min(numbers)}-{max(numbers)}" if numbers else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        layout, top = read_gds(options.gds)
        merged = Wells(layout, top)
        block_layout, block_top = read_gds(options.block_gds)
        if block_top.name != options.block:
            raise Unreadable(f"{options.block_gds}: top cell {block_top.name}, not {options.block}")
        own = Wells(block_layout, block_top)
        block = layout.cell(options.block)
        if block is None:
            raise Unreadable(f"{options.gds} holds no cell {options.block}")
        copies = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
        if not copies:
            raise Unreadable(f"{options.gds}: {options.block} is not placed in {top.name}")
        names = read_def_names(options.def_file, options.block) if options.def_file else {}
        check = read_check(options.report) if options.report else None
    except Unreadable as error:
        print(f"FAIL count_wells: {error}")
        sys.exit(2)

    # Owner of each well: the copy of the block whose outline holds it
    owner = ["top"] * len(merged.polygons)
    labels = {}
    for inst in copies:
        corner = inst.dbbox().p1
        label = names.get((round(corner.x, 3), round(corner.y, 3)), f"{options.block}@{corner.x:.3f},{corner.y:.3f}")
        labels[label] = inst
        outline = inst.bbox()
        for number, polygon in enumerate(merged.polygons):
            if outline.contains(polygon.bbox().p1) and outline.contains(polygon.bbox().p2):
                owner[number] = label

    own_wells = sorted((polygon.bbox(), taps) for polygon, taps in zip(own.polygons, own.taps))
    failed = False

    # Wells and taps by level
    print(f"{'level':<12} {'origin (um)':<18} {'orient':<7} {'wells':>6} {'untapped':>9} {'taps':>6} "
          f"{'taps a well':>12}  own GDS")
    for label in sorted(labels) + ["top"]:
        wells = [n for n in range(len(merged.polygons)) if owner[n] == label]
        taps = [merged.taps[n] for n in wells]
        untapped = sum(1 for t in taps if t == 0)
        failed |= untapped > 0
        if label == "top":
            origin, orient, same = "", "", ""
        else:
            inst = labels[label]
            origin = f"{inst.dcplx_trans.disp.x:.3f},{inst.dcplx_trans.disp.y:.3f}"
            orient = str(inst.trans).split()[0]
            back = inst.cplx_trans.inverted()
            local = sorted((back * merged.polygons[n].bbox(), merged.taps[n]) for n in wells)
            differ = len(set(local) - set(own_wells))
            same = "same" if differ == 0 else f"{differ} of {len(wells)} differ"
            failed |= differ > 0
        print(f"{label:<12} {origin:<18} {orient:<7} {len(wells):>6} {untapped:>9} {sum(taps):>6} "
              f"{spread(taps):>12}  {same}")
    own_untapped = sum(1 for t in own.taps if t == 0)
    print(f"{options.block + ' own':<12} {'':<18} {'':<7} {len(own.polygons):>6} {own_untapped:>9} "
          f"{sum(own.taps):>6} {spread(own.taps):>12}")
    if merged.stray_taps or own.stray_taps:
        print(f"note: taps outside every n-well: {merged.stray_taps} in the GDS, {own.stray_taps} in the block's own")

    # Places that the sign-off report lists
    if check is not None:
        count, places = check
        block_wells = sum(1 for label in owner if label != "top")
        print(f"report: {count} n-wells reach no tap, {len(places)} places listed; "
              f"the GDS holds {block_wells} wells in {len(copies)} copies of {options.block} "
              f"and {owner.count('top')} at the top")
        for x, y in places:
            point = db.DPoint(x, y).to_itype(layout.dbu)
            number = merged.find(point)
            if number is None:
                print(f"MISMATCH {x:.3f},{y:.3f} um lies in no n-well")
                failed = True
                continue
            box = merged.um(merged.polygons[number].bbox())
            where = owner[number]
            if where != "top":
                local = labels[where].dcplx_trans.inverted() * db.DPoint(x, y)
                where += f" at {local.x:.3f},{local.y:.3f}"
            print(f"  {x:.3f},{y:.3f} um  {where:<28} well {box.width():.3f} x {box.height():.3f} um, "
                  f"{merged.taps[number]} taps")

    untapped = sum(1 for t in merged.taps if t == 0)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} wells {top.name}: {untapped} of {len(merged.polygons)} n-wells hold no tap, "
          f"{sum(merged.taps)} taps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # A crash must not read as a failed count, which exits 1
    try:
        main()
    except (RuntimeError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL count_wells: {type(error).__name__}: {error}")
        sys.exit(2)
