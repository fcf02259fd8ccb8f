#!/usr/bin/env python3
"""Electromigration of the supply wiring from each level's sign-off ir run.

    strap_em.py [--top build/signoff/peafowl_chip] [--slice build/signoff/search_slice]
                [--levels top,slice] [--lef TECH_LEF]

Each run folder holds ir/VDD.current.csv and ir/VSS.current.csv and layout/final.odb. Exit 1
when a segment is over its limit, 2 when a level's current file is missing or an input
can't be read.
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
RAILS = ["VDD", "VSS"]


class CannotRun(Exception):
    pass


def read_lef(path):
    """Layer order, type and DC current limit of each routing and cut layer."""
    if not os.path.isfile(path):
        raise CannotRun(f"no technology LEF {path}")
    layers = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append(dict(name=name, kind=kind.group(1), limit=float(limit.group(1)) if limit else None))
    if not layers:
        raise CannotRun(f"{path} has no routing or cut layers")
    return layers


# After scripts/supply_shapes.tcl: the metal of each via on the routing layers it lands on, and
# the pins of the pad ring's cells (pads, corners, spacers, bond pads), whose rails carry the
# supply around the ring.
EXTRA_SHAPES = r"""
source SUPPLY_SHAPES
set out [open $::env(SHAPES_OUT) a]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    lassign [$box getViaXY] dx dy
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lassign [microns $shape] x0 y0 x1 y1
      set dx_um [expr {$dx * $scale}]
      set dy_um [expr {$dy * $scale}]
      puts $out [join [list landing [$layer getName] [expr {$x0 + $dx_um}] [expr {$y0 + $dy_um}] \
        [expr {$x1 + $dx_um}] [expr {$y1 + $dy_um}]] \t]
    }
  }
}
foreach iterm [$net getITerms] {
  set type [[[$iterm getInst] getMaster] getType]
  if {![string match PAD* $type] && $type ne "COVER"} continue
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    puts $out [join [list pad [$layer getName] {*}[microns $rect]] \t]
  }
}
close $out
"""


class Shapes:
    def __init__(self):
        self.wires, self.vias, self.landings, self.pads = defaultdict(list), defaultdict(list), defaultdict(list), defaultdict(list)
        self.terms = []


def read_shapes(database, net):
    """Wires and pins by layer, vias by cut layer, from the run's database."""
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "shapes.tsv")
        env = dict(os.environ, SHAPES_DB=os.path.abspath(database), SHAPES_NET=net, SHAPES_OUT=out)
        script = os.path.join(scratch, "shapes.tcl")
        with open(script, "w") as handle:
            handle.write(EXTRA_SHAPES.replace("SUPPLY_SHAPES", os.path.join(ROOT, "scripts", "supply_shapes.tcl")))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 env=env, capture_output=True, text=True, cwd=scratch)
        except FileNotFoundError:
            raise CannotRun("openroad is not installed")
        if run.returncode != 0 or not os.path.exists(out):
            raise CannotRun(f"openroad could not read {net} in {database}:\n{(run.stdout + run.stderr)[-1500:]}")
        shapes = Shapes()
        with open(out) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in ("wire", "pin"):
                    shapes.wires[fields[1]].append(tuple(map(float, fields[2:6])))
                elif fields[0] == "term":
                    shapes.terms.append((fields[1], tuple(map(float, fields[2:6]))))
                elif fields[0] == "via":
                    shapes.vias[fields[1]].append((int(fields[2]), tuple(map(float, fields[3:7]))))
                elif fields[0] == "landing":
                    shapes.landings[fields[1]].append(tuple(map(float, fields[2:6])))
                elif fields[0] == "pad":
                    shapes.pads[fields[1]].append(tuple(map(float, fields[2:6])))
                else:
                    raise CannotRun(f"can't read the shape line '{line.strip()}'")
    if not shapes.wires:
        raise CannotRun(f"{net} has no wiring in {database}")
    return shapes


class Bins:
    """Boxes binned on a square grid, so that a look-up touches only nearby ones."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for index, box in enumerate(boxes):
            for key in self.keys(box):
                self.bins[key].append(index)

    @staticmethod
    def keys(box):
        for x in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for y in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                yield x, y

    def near(self, one, two):
        """Boxes near the span between two points."""
        span = (min(one[0], two[0]) - 0.01, min(one[1], two[1]) - 0.01, max(one[0], two[0]) + 0.01, max(one[1], two[1]) + 0.01)
        return sorted({index for key in self.keys(span) for index in self.bins.get(key, ())})


def inside(point, box, slack=1e-3):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def overlap(one, two, slack=1e-3):
    return one[0] <= two[2] + slack and two[0] <= one[2] + slack and one[1] <= two[3] + slack and two[1] <= one[3] + slack


def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CannotRun(f"{path} does not start with the columns {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except (ValueError, IndexError):
                raise CannotRun(f"{path} line {number} can't be read: {','.join(row)}")
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def check_net(path, database, layers, limit_of):
    """Every segment's density against its limit, as (ratio, text) rows, worst first, and
    the currents of the segments that are not judged, by where they lie."""
    net = re.sub(r"\.current\.csv$", "", os.path.basename(path))
    rows = read_currents(path)
    shapes = read_shapes(database, net)
    order = [layer["name"] for layer in layers]

    # The solver splits a via into one node per cut when the via is wide, and keeps one node
    # for all its cuts otherwise. We count the solver's nodes inside each via to tell which.
    by_via = defaultdict(int)
    via_rows = []
    skipped = defaultdict(list)
    via_bins = {cut: Bins([box for _, box in found]) for cut, found in shapes.vias.items()}
    wire_bins = {layer: Bins(boxes) for layer, boxes in shapes.wires.items()}
    pad_bins = {layer: Bins(boxes) for layer, boxes in shapes.pads.items()}
    landing_bins = {layer: Bins(boxes) for layer, boxes in shapes.landings.items()}
    term_bins = Bins([box for _, box in shapes.terms])

    def within(bins, boxes, start, end):
        return [boxes[index] for index in bins.near(start, end)] if bins else []

    def in_term(point):
        return any(inside(point, shapes.terms[index][1]) for index in term_bins.near(point, point))

    for row in rows:
        if row[0] == row[3]:
            continue
        if row[0] not in order or row[3] not in order:
            raise CannotRun(f"{path}: layer {row[0]} or {row[3]} is not in the technology LEF")
        low, high = sorted((order.index(row[0]), order.index(row[3])))
        cut = order[low + 1]
        if high - low != 2 or limit_of[cut][0] != "CUT":
            raise CannotRun(f"{path}: a via from {row[0]} to {row[3]} spans no single cut layer")
        # The solver moves a via's two nodes onto nodes of their layers, so the via lies on
        # the span between them rather than under either.
        span = (min(row[1], row[4]), min(row[2], row[5]), max(row[1], row[4]), max(row[2], row[5]))
        found = [index for index in via_bins[cut].near(span[:2], span[2:]) if overlap(span, shapes.vias[cut][index][1])] \
            if cut in via_bins else []
        if not found:
            # A pad's rails are joined by the pad's own cuts, which the kit rates with the cell.
            middle = ((row[1] + row[4]) / 2, (row[2] + row[5]) / 2)
            if any(inside(middle, box) for box in within(pad_bins.get(row[0]), shapes.pads[row[0]], middle, middle)):
                skipped["pad cuts"].append(row[6])
                continue
            if in_term(middle):
                skipped["cell and macro pins"].append(row[6])
                continue
            raise CannotRun(f"{path}: no {cut} via of {net} between ({row[1]:g}, {row[2]:g}) and ({row[4]:g}, {row[5]:g})")
        for index in found:
            by_via[(cut, index)] += 1
        via_rows.append((row, cut, found))

    results = []
    for row, cut, found in via_rows:
        cuts = sum(shapes.vias[cut][index][0] if by_via[(cut, index)] == 1 else 1 for index in found)
        kind, limit = limit_of[cut]
        if limit is None:
            raise CannotRun(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        density = row[6] * 1e3 / cuts
        results.append((density / limit, f"{net} {cut} via at ({row[4]:g}, {row[5]:g}): {row[6] * 1e3:.3f} mA "
                        f"over {cuts} cuts, {density:.3f} mA a cut, limit {limit:g}"))

    for row in rows:
        if row[0] != row[3]:
            continue
        layer, start, end = row[0], (row[1], row[2]), (row[4], row[5])
        kind, limit = limit_of.get(layer, (None, None))
        if limit is None:
            raise CannotRun(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        horizontal = abs(start[1] - end[1]) < abs(start[0] - end[0])
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)

        # Parallel shapes share a segment's current, so the widest one that holds it is a
        # bound that never flatters the segment. The pad ring's rails are judged the same way.
        where = ""
        boxes = []
        for source, bins, label in ((shapes.wires, wire_bins, ""), (shapes.pads, pad_bins, " pad ring")):
            near = within(bins.get(layer), source[layer], start, end)
            boxes = [box for box in near if inside(start, box) and inside(end, box)] or \
                [box for box in near if inside(middle, box)]
            if boxes:
                where = label
                break
        if not boxes:
            # A segment inside a via's landing metal carries that via's current, which is
            # judged at its cuts. The solver also runs through the pins of cells and macros,
            # whose metal is theirs to rate. Such segments are counted, and anything else is
            # an error.
            if any(inside(middle, box) for box in within(landing_bins.get(layer), shapes.landings[layer], middle, middle)):
                skipped["via landings"].append(row[6])
                continue
            if in_term(middle):
                skipped["cell and macro pins"].append(row[6])
                continue
            raise CannotRun(f"{path}: no {layer} wire or pin of {net} holds the segment at ({middle[0]:g}, {middle[1]:g})")
        width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in boxes)
        density = row[6] * 1e3 / width
        results.append((density / limit, f"{net} {layer}{where} at ({middle[0]:g}, {middle[1]:g}): {row[6] * 1e3:.3f} mA "
                        f"over {width:g} um, {density:.3f} mA/um, limit {limit:g}"))
    return sorted(results, reverse=True), len(rows), skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default=os.environ.get("STRAP_TOP_RUN", os.path.join("build", "signoff", "peafowl_chip")))
    parser.add_argument("--slice", default=os.environ.get("STRAP_SLICE_RUN", os.path.join("build", "signoff", "search_slice")))
    parser.add_argument("--levels", default="top,slice")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    args = parser.parse_args()

    try:
        layers = read_lef(args.lef)
        # Routing limits are mA per um of width. IHP's cut values are the kit's per-via ratings
        # in mA: read as mA/um2 of cut area they would hold a Via1 to 14 uA, far below what the
        # 0.2 um Metal2 wire on it may carry at 2 mA/um, so we apply them per cut.
        limit_of = {layer["name"]: (layer["kind"], layer["limit"]) for layer in layers}
        print("limits from " + args.lef + ": " + ", ".join(
            f"{layer['name']} {layer['limit']:g}" + (" mA/um" if layer["kind"] == "ROUTING" else " mA a cut")
            for layer in layers if layer["limit"] is not None))
        runs = {"top": args.top, "slice": args.slice}
        wanted = [level.strip() for level in args.levels.split(",") if level.strip()]
        if not wanted or any(level not in runs for level in wanted):
            raise CannotRun(f"--levels takes top and slice, not {args.levels}")

        # Every level needs both rails' current files. The ir check writes them only once
        # the grid is fed (from the pads at the top), so a missing file is a failure.
        over, total = 0, 0
        for level in wanted:
            run = os.path.join(ROOT, runs[level])
            missing = [net for net in RAILS if not os.path.isfile(os.path.join(run, "ir", f"{net}.current.csv"))]
            if missing:
                raise CannotRun(f"the {level} run {runs[level]} has no ir/{'.current.csv, ir/'.join(missing)}.current.csv"
                                f"{ir_state(run)}")
            database = os.path.join(run, "layout", "final.odb")
            for net in RAILS:
                path = os.path.join(run, "ir", f"{net}.current.csv")
                results, count, skipped = check_net(path, database, layers, limit_of)
                total += count
                worst = defaultdict(lambda: (0.0, ""))
                for ratio, text in results:
                    name = text.split()[1] + (" pad ring" if " pad ring " in text else "")
                    worst[name] = max(worst[name], (ratio, text))
                print(f"{level} {os.path.relpath(path, ROOT)}: {count} segments")
                for where, currents in sorted(skipped.items()):
                    print(f"  {len(currents)} inside {where} (at most {1e3 * max(currents):.3f} mA), not judged here")
                for name in sorted(worst, key=lambda name: ([item["name"] for item in layers].index(name.split()[0]), name)):
                    print(f"  {name:20s} worst {100 * worst[name][0]:7.2f}% of limit  {worst[name][1]}")
                for ratio, text in results:
                    if ratio <= 1.0:
                        break
                    over += 1
                    print(f"  OVER {100 * ratio:.1f}%  {text}")
    except CannotRun as error:
        print(f"strap_em: {error}")
        return 2
    print(f"strap_em: {total} segments, {over} over the limit")
    return 1 if over else 0


def ir_state(run):
    """What the run's ir check said, to explain a missing current file."""
    try:
        with open(os.path.join(run, "report.json")) as handle:
            items = json.load(handle)["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError):
        return ""
    return "; its ir check says: " + "; ".join(f"{item.get('name')} {item.get('text')}" for item in items)


if __name__ == "__main__":
    sys.exit(main())
