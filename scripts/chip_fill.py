#!/usr/bin/env python3
"""Density fill of an SG13G2 GDS, drawn in its top cell.

    chip_fill.py IN.gds OUT.gds [--block] [--skip LAYER]... [--fill-over CELL]... [--prefix NAME]

A hardened block is filled with --block and its own --prefix, so that its fill cells keep
their names when the top merges the block's GDS and fills its own top cell.
"""
import argparse
import sys
import time

import klayout.db as db

UM = 1000

# filler datatype and the layers fill keeps away from
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)

# Seal.b keeps 4.9 um between Activ and the seal ring. Every fill keeps 5 um inside the seal
# ring, or inside a block's outline, which also clears TMnFil.c to the wiring around a block.
FRAME_MARGIN = 5.0

# Activ and GatPoly go down together: an Activ square under a GatPoly square that covers it
# by 0.2 um (GFil.j 0.18). Spaces come out at 1.24 and 0.84 um across the rows (AFil.b 1.0,
# GFil.c 0.8). The 1.5 um around every cell covers AFil.c, AFil.i and GFil.d to GFil.f.
ACTIV_SQUARE = 3.36
POLY_SQUARE = 3.76
DEVICE_PITCH = (4.6, 4.8)
CELL_MARGIN = 1.5

# Metal1 to Metal5: squares of at most 5 um (MnFil.a2), at least 1 um (MnFil.a1), 0.42 um
# from metal and from each other (MnFil.c, MnFil.b), 1 um from TRANS (MnFil.d).
# Squares of 4, 2 and 1 um go down in turn, each with its own space. Metal2 is packed tighter,
# since its 800 um windows over the slices come out lowest. The others stay looser to keep
# their global density under Mn.k's 60%.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_SQUARES = [4.0, 2.0, 1.0]
METAL_SPACES = {"Metal1": (1.2, 0.8, 0.6), "Metal2": (0.6, 0.5, 0.5), "Metal3": (1.0, 0.6, 0.5),
                "Metal4": (1.2, 0.8, 0.6), "Metal5": (1.2, 0.8, 0.6)}
METAL_TO_DRAWN = 0.42
METAL_TO_TRANS = 1.0

# TopMetal1 and TopMetal2: 5 x 10 um plates (TMnFil.a, .a1), 3 um apart and from TopMetal
# (TMnFil.b, .c), 4.9 um from TRANS (TMnFil.d). Spaces are 3.05 um, as in the kit's filler:
# the kit notes random TMnFil.b markers at exactly 3 um.
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
TOP_PLATE = (5.0, 10.0)
TOP_SPACE = 3.05
TOP_TO_DRAWN = 3.05
TOP_TO_TRANS = 4.9

# Blocks: macros and the I/O ring's cells. On every layer a block draws, fill keeps 3.5 um off
# its outline. Sign-off checks a hardened block's own wiring only near the top's shapes, and
# fill inside a block's outline brought cut pieces of that wiring into the check (M2.d to M5.d).
BLOCK_MARGIN = 3.5
IO_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")


def um(value):
    return int(round(value * UM))


def merged(region):
    region.merged_semantics = True
    return region.merged()


def flat(layout, cell, layer, datatype, skip=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def own(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def fill(top, region, cell, box, pitch, margin, shifts=(0.0,)):
    """Fill region with cell at pitch, return what is left, margin away from the fill."""
    # Each pass keeps one grid for the whole die: with a grid for each polygon, squares in two
    # polygons that meet at a corner came 0.28 um apart (MnFil.b). A second pass on a grid
    # shifted by half a pitch takes back some of the gaps.
    row = db.Vector(um(pitch[0]), 0)
    column = db.Vector(0, um(pitch[1]))
    for shift in shifts:
        left, untouched = db.Region(), db.Region()
        origin = db.Point(um(shift * pitch[0]), um(shift * pitch[1]))
        top.fill_region(region, cell.cell_index(), box, row, column, origin, left,
                        db.Vector(um(margin), um(margin)), untouched)
        region = left + untouched
    return region


def count(top, cell):
    return sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--block", action="store_true",
                        help="fill inside the top cell's outline, with no seal ring")
    parser.add_argument("--skip", action="append", default=[], metavar="LAYER",
                        help="layers left unfilled (Activ stands for Activ and GatPoly)")
    parser.add_argument("--fill-over", action="append", default=[], metavar="CELL",
                        help="blocks whose outline the metal fill may enter")
    parser.add_argument("--prefix", default="FILL_",
                        help="name prefix of the fill cells (FILL_ by default)")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    if len(layout.top_cells()) != 1:
        print(f"chip_fill: {args.input} has {len(layout.top_cells())} top cells")
        return 2
    top = layout.top_cell()
    if layout.dbu != 0.001:
        print(f"chip_fill: database unit {layout.dbu}, expected 0.001")
        return 2

    # frame inside the seal ring or the block's outline
    seal = merged(flat(layout, top, *EDGE_SEAL))
    if args.block:
        frame = db.Region(top.bbox()).sized(-um(FRAME_MARGIN))
    elif seal.is_empty():
        print("chip_fill: no EdgeSeal, run sealring.py first")
        return 2
    else:
        frame = merged(seal.holes()).sized(-um(FRAME_MARGIN))
    print(f"frame {frame.bbox().to_dtype(layout.dbu)}, {frame.area() / UM**2 / 1e6:.3f} mm2")

    # cell outlines and blocks
    outlines = db.Region()
    blocks = {}
    for inst in top.each_inst():
        master = layout.cell(inst.cell_index)
        if master.name.startswith("VIA_") or master.name.lower().startswith("sealring"):
            continue
        outlines.insert(inst.bbox())
        if master.name in args.fill_over:
            continue
        if not master.name.startswith("sg13g2_") or master.name.startswith(IO_CELLS):
            blocks.setdefault(inst.cell_index, []).append(inst.bbox())
    outlines = merged(outlines)
    print(f"{len(blocks)} block masters, outlines read at {time.time() - start:.0f} s")

    def block_keepout(index):
        keepout = db.Region()
        for master, boxes in blocks.items():
            if not layout.cell(master).bbox_per_layer(index).empty():
                for box in boxes:
                    keepout.insert(box.enlarged(um(BLOCK_MARGIN), um(BLOCK_MARGIN)))
        return keepout

    trans = merged(flat(layout, top, *TRANS))

    # Activ and GatPoly
    unknown = set(args.skip) - {"Activ"} - set(METALS) - set(TOP_METALS)
    if unknown:
        print(f"chip_fill: unknown layers {sorted(unknown)}")
        return 2
    device_free = frame - outlines.sized(um(CELL_MARGIN))
    for layer in (1, 5):
        device_free -= flat(layout, top, layer, NOFILL)
        device_free -= own(layout, top, layer, 0).sized(um(CELL_MARGIN))
    device_free -= trans.sized(um(CELL_MARGIN))
    grow = (POLY_SQUARE - ACTIV_SQUARE) / 2
    device = fill_cell(layout, f"{args.prefix}ACTIV_GATPOLY", [
        ((1, FILLER), db.Box(um(grow), um(grow), um(grow + ACTIV_SQUARE), um(grow + ACTIV_SQUARE))),
        ((5, FILLER), db.Box(0, 0, um(POLY_SQUARE), um(POLY_SQUARE)))])
    if "Activ" not in args.skip:
        fill(top, device_free, device, db.Box(0, 0, um(POLY_SQUARE), um(POLY_SQUARE)), DEVICE_PITCH, 0)
    print(f"Activ/GatPoly: {count(top, device)} squares at {time.time() - start:.0f} s")

    # Metal1 to Metal5
    for name, layer in METALS.items():
        if name in args.skip:
            continue
        drawn = flat(layout, top, layer, 0, blocks) + flat(layout, top, layer, 2, blocks)
        free = frame - drawn.sized(um(METAL_TO_DRAWN))
        free -= trans.sized(um(METAL_TO_TRANS))
        free -= flat(layout, top, layer, NOFILL) + flat(layout, top, layer, SLIT)
        free -= flat(layout, top, *NO_METAL_FILLER)
        free -= block_keepout(layout.layer(layer, 0))
        placed = []
        for size, space in zip(METAL_SQUARES, METAL_SPACES[name]):
            cell = fill_cell(layout, f"{args.prefix}{name.upper()}_{size:g}U",
                             [((layer, FILLER), db.Box(0, 0, um(size), um(size)))])
            free = fill(top, free, cell, db.Box(0, 0, um(size), um(size)),
                        (size + space, size + space), space, (0.0, 0.5))
            placed.append(f"{count(top, cell)} of {size:g} um")
        print(f"{name}: {', '.join(placed)} at {time.time() - start:.0f} s")

    # TopMetal1 and TopMetal2
    for name, layer in TOP_METALS.items():
        if name in args.skip:
            continue
        drawn = flat(layout, top, layer, 0, blocks) + flat(layout, top, layer, 2, blocks)
        free = frame - drawn.sized(um(TOP_TO_DRAWN))
        free -= trans.sized(um(TOP_TO_TRANS))
        free -= flat(layout, top, layer, NOFILL) + flat(layout, top, layer, SLIT)
        free -= flat(layout, top, *NO_METAL_FILLER)
        free -= block_keepout(layout.layer(layer, 0))
        cell = fill_cell(layout, f"{args.prefix}{name.upper()}",
                         [((layer, FILLER), db.Box(0, 0, um(TOP_PLATE[0]), um(TOP_PLATE[1])))])
        fill(top, free, cell, db.Box(0, 0, um(TOP_PLATE[0]), um(TOP_PLATE[1])),
             (TOP_PLATE[0] + TOP_SPACE, TOP_PLATE[1] + TOP_SPACE), TOP_SPACE)
        print(f"{name}: {count(top, cell)} plates at {time.time() - start:.0f} s")

    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.cell_index() != top.cell_index() and cell.name.startswith(args.prefix):
            cell.delete()
    layout.write(args.output)
    print(f"wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
