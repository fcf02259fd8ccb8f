#!/usr/bin/env python3
"""The kit's DRC decks on the frame of the top: the pad ring, the pad straps and the core ring.

    frame_drc.py GDS --config CONFIG_MK [--top NAME] --work DIR [--mp N]

The sign-off command reads no marker inside a pad cell, since the kit's pads break some rules
of their own. Our pad straps and their TopVia2 arrays lie over the supply pads' bars, and the
core rings beside them, so this check cuts the frame, the die less the core area of
CONFIG_MK's DIE_AREA and CORE_AREA, out of the GDS (four boxes whose pieces rejoin where they
meet) and runs the kit's run_drc.py on it (deep mode): the main deck (ihp-sg13g2.drc,
recommended rules included) and the extra rules (sg13g2_maximal.drc). It runs them a second
time on the same frame with the top cell's own shapes, vias, fill and seal ring taken out, so
that only the cells placed in it are left (PLACED_CELLS): the kit's I/O cells and bond pads
and the pieces of cells that the cut meets. A marker of the first run counts unless the
second run shows it too (classify() gives the matching), or the cut made it: it lies in a
cell that the cut made, or within CUT_MARGIN_UM of the core area's edge, where the cut ends
every wire and stripe that crosses it (the sign-off command reads that edge in the whole
die). The density rules are left out: a frame cut out of a die has no
meaningful density, and the sign-off command checks density on the whole filled GDS.

Exit 0 when no marker counts, 1 when any does, 2 when the check can't run (a missing file or
tool, a deck that does not end, a report that can't be read or is missing).
"""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# A marker on the cut edge of the core area, within this distance, comes from the cut: a wire
# or stripe that crosses the edge ends there in the cut copy, which the full die does not
# show. The sign-off command checks that edge in the whole die.
CUT_MARGIN_UM = 0.5

# Cells that the second copy keeps: the kit's standard and I/O cells, its SRAMs, the bond pads
# and the slice. The top's own shapes go, and with them the cells that the GDS writer makes for
# its vias (VIA_*), the fill (FILL_*) and the seal ring.
PLACED_CELLS = ("sg13g2_", "RM_IHPSG13_", "bondpad_", "search_slice")

# Both cut copies have a top cell of this name over the four cut pieces of the chip's top
# cell, so that their markers compare by cell. Places in these cells are the die's; a marker
# that the deck keeps in a placed cell has that cell's own.
FRAME_CELL = "frame"


def fail(message):
    print("frame_drc: cannot run: %s" % message)
    print("FRAME DRC ERROR")
    sys.exit(2)


def read_area(config, name):
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+%s\s*[?:]?=\s*(.*)$" % name, line)
            if match:
                values = [float(v) for v in match.group(1).split()]
                if len(values) != 4:
                    fail("%s in %s has %d numbers" % (name, config, len(values)))
                return values
    fail("%s has no %s" % (config, name))


def clip_frame(gds, top_name, die, core, work):
    """frame.gds with everything, kit.gds with the top cell's own shapes taken out"""
    outs = []
    for label, own_shapes in (("frame", True), ("kit", False)):
        layout = db.Layout()
        layout.read(gds)
        if top_name:
            top = layout.cell(top_name)
            if top is None:
                fail("%s has no cell %s" % (gds, top_name))
        else:
            tops = list(layout.top_cells())
            if len(tops) != 1:
                fail("%s has %d top cells" % (gds, len(tops)))
            top = tops[0]
        if not own_shapes:
            top.clear_shapes()
            gone = [inst for inst in top.each_inst()
                    if not layout.cell(inst.cell_index).name.startswith(PLACED_CELLS)]
            for inst in gone:
                inst.delete()
        dbu = layout.dbu
        x0, y0, x1, y1 = [round(v / dbu) for v in die]
        cx0, cy0, cx1, cy1 = [round(v / dbu) for v in core]
        boxes = [db.Box(x0, y0, cx0, y1), db.Box(cx1, y0, x1, y1),
                 db.Box(cx0, y0, cx1, cy0), db.Box(cx0, cy1, cx1, y1)]
        before = {cell.name for cell in layout.each_cell()}
        clips = layout.multi_clip(top.cell_index(), boxes)
        pieces = {layout.cell(i).name for i in clips}
        made = {cell.name for cell in layout.each_cell()} - before - pieces
        frame = layout.create_cell(FRAME_CELL)
        for index in clips:
            frame.insert(db.CellInstArray(index, db.Trans()))
        options = db.SaveLayoutOptions()
        options.select_cell(frame.cell_index())
        path = os.path.join(work, "%s.gds" % label)
        layout.write(path, options)
        outs.append((path, frame.name, pieces | {FRAME_CELL}, made))
    return outs


def run_decks(gds, top, work, mp, label):
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    runner = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(runner):
        fail("no %s" % runner)
    if shutil.which("klayout") is None:
        fail("klayout is not installed")
    run_dir = os.path.join(work, label)
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, runner, "--path=%s" % gds, "--topcell=%s" % top, "--run_dir=%s" % run_dir,
               "--mp=%d" % mp, "--run_mode=deep", "--no_density"]
    log_path = os.path.join(run_dir, "run.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    return process, run_dir, log_path


def finish_decks(process, run_dir, log_path, label):
    code = process.wait()
    with open(log_path) as log:
        text = log.read()
    reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    # run_drc.py exits 1 on markers; the two decks must both have ended
    if code not in (0, 1) or len(reports) != 1 or "DRC run for maximum ruleSet completed" not in text \
            or "Total DRC Run time" not in text:
        print(text[-3000:])
        fail("%s: run_drc.py exited %d with %d merged reports, or a deck did not end" %
             (label, code, len(reports)))
    return reports[0]


def read_markers(report):
    """(rule, cell name, cell name with its variant, box in the cell's um) for each marker"""
    if not os.path.isfile(report):
        fail("no report %s" % report)
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        fail("%s: %s" % (report, error))
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
        if not category or box.empty():
            fail("%s: a marker without a rule or a place, in %s" % (report, cell.qname()))
        markers.append((category, cell.name(), cell.qname(),
                        (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))))
    return markers


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def classify(markers, kit_markers, core, pieces, made):
    """markers counted, shown by the placed cells alone, and on the cut.

    A marker that the deck keeps in a placed cell (places in that cell's own um, for one
    variant of its placements) is the kit's if the second run has it in the same cell and
    variant at the same place. A marker in the frame's cell or in a cut piece of the chip's
    top cell (places in the die's um) is the kit's if the second run has one of the same rule
    at an overlapping place there: its outline may take in a shape of ours that touches a
    kit cell's. A marker in a cell that the cut made, or in the top pieces within
    CUT_MARGIN_UM of the core area's edge, is the cut's."""
    local = set()
    top = {}
    for category, name, qname, box in kit_markers:
        if name in pieces:
            top.setdefault(category, []).append(box)
        else:
            local.add((category, qname, box))
    cx0, cy0, cx1, cy1 = core
    counted, kit, cut = [], [], []
    for category, name, qname, box in markers:
        mx0, my0, mx1, my1 = box
        entry = (category, (mx0 + mx1) / 2, (my0 + my1) / 2, qname)
        if name in pieces:
            if any(overlap(box, other) for other in top.get(category, [])):
                kit.append(entry)
            elif (mx1 >= cx0 - CUT_MARGIN_UM and mx0 <= cx1 + CUT_MARGIN_UM and
                  my1 >= cy0 - CUT_MARGIN_UM and my0 <= cy1 + CUT_MARGIN_UM):
                cut.append(entry)
            else:
                counted.append(entry)
        elif (category, qname, box) in local:
            kit.append(entry)
        elif name in made:
            cut.append(entry)
        else:
            counted.append(entry)
    return counted, kit, cut


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--config", required=True)
    parser.add_argument("--top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mp", type=int, default=2)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail("no %s" % args.gds)
    die = read_area(args.config, "DIE_AREA")
    core = read_area(args.config, "CORE_AREA")
    os.makedirs(args.work, exist_ok=True)

    (frame_gds, frame_top, pieces, made), (kit_gds, kit_top, _, _) = clip_frame(args.gds, args.top, die, core, args.work)
    print("frame_drc: %s cut to the frame outside (%.2f, %.2f) to (%.2f, %.2f)" %
          (args.gds, core[0], core[1], core[2], core[3]))
    runs = [run_decks(frame_gds, frame_top, args.work, args.mp, "frame"),
            run_decks(kit_gds, kit_top, args.work, args.mp, "kit")]
    markers = read_markers(finish_decks(*runs[0], "frame"))
    kit_markers = read_markers(finish_decks(*runs[1], "kit"))
    counted, kit, cut = classify(markers, kit_markers, core, pieces, made)

    def summary(entries, limit=3):
        rules = {}
        for entry in entries:
            rules.setdefault(entry[0], []).append(entry)
        for rule in sorted(rules):
            places = "; ".join("(%.3f, %.3f) in %s" % (e[1], e[2], e[3])
                               for e in rules[rule][:limit])
            more = " and %d more" % (len(rules[rule]) - limit) if len(rules[rule]) > limit else ""
            print("  rule/%s: %d at %s%s" % (rule, len(rules[rule]), places, more))

    print("frame_drc: %d markers: %d also shown by the placed cells alone, %d on the cut, %d counted" %
          (len(markers), len(kit), len(cut), len(counted)))
    if kit:
        print("not counted, shown by the placed cells alone (the kit's I/O cells and bond pads):")
        summary(kit)
    if cut:
        print("not counted, in a cell that the cut made or within %.1f um of the cut at the core area's edge:" %
              CUT_MARGIN_UM)
        summary(cut)
    if counted:
        print("counted:")
        summary(counted, limit=5)
        print("FRAME DRC FAIL: %d markers" % len(counted))
        return 1
    print("FRAME DRC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
