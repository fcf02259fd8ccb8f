#!/usr/bin/env python3
"""Masks that differ between two GDS files of one die, layer by layer.

    mask_diff.py BEFORE.gds AFTER.gds [--held MASK ...] [--table OUT.rst]

Each GDS layer/datatype is digested over the hierarchy: every cell's own shapes on it, and
every placement of a cell that holds the layer somewhere below it, so a via placed as a cell
instance counts on its own layers. Equal digests mean the same geometry in the same cells. Layers are named from the kit's
layer properties (libs.tech/klayout/tech/sg13g2.lyp); a mask is a layer name with all its
datatypes (drawing, pin, fill and the rest). Exit 1 when a held mask differs, 2 when a file
cannot be read.
"""
import argparse
import hashlib
import os
import re
import sys
import time

try:
    import klayout.db as kdb
except ImportError:
    try:
        import pya as kdb
    except ImportError:
        kdb = None


def layer_names(path):
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise OSError("no layers read from %s" % path)
    return names


def read(path):
    if not os.path.isfile(path):
        raise OSError("no file %s" % path)
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise OSError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--table")
    args = parser.parse_args()
    start = time.time()
    if kdb is None:
        print("mask_diff: the klayout Python module is not installed")
        return 2
    lyp = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        names = layer_names(lyp)
        before, before_top = read(args.before)
        after, after_top = read(args.after)
    except (OSError, RuntimeError) as error:
        print("mask_diff: %s" % error)
        return 2

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    def digest(layout, key):
        index = layout.find_layer(*key)
        if index is None:
            return None, 0
        cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
        holds = {cell.cell_index() for cell in cells if not cell.bbox_per_layer(index).empty()}
        hasher = hashlib.sha256()
        count = 0
        for cell in cells:
            shapes = sorted(shape.to_s() for shape in cell.shapes(index).each())
            placements = sorted("%s %s %s" % (layout.cell(inst.cell_index).name, inst.cplx_trans.to_s(),
                                              "%s %s %d %d" % (inst.a, inst.b, inst.na, inst.nb) if inst.is_regular_array() else "")
                                for inst in cell.each_inst() if inst.cell_index in holds)
            count += len(shapes)
            if shapes or placements:
                hasher.update(("cell %s\n" % cell.name).encode())
                hasher.update(("\n".join(shapes + placements) + "\n").encode())
        return hasher.hexdigest(), count

    rows = []
    masks = {}
    for key in sorted(keys):
        old, old_count = digest(before, key)
        new, new_count = digest(after, key)
        same = old == new
        name = names.get(key, "%d/%d" % key)
        mask = name.split(".")[0]
        masks[mask] = masks.get(mask, True) and same
        rows.append((name, "%d/%d" % key, str(old_count), str(new_count), "unchanged" if same else "changed"))

    header = ("layer", "GDS", "own shapes before", "own shapes after", "state")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    changed = sorted(mask for mask, same in masks.items() if not same)
    lines.append("")
    lines.append("masks changed: %s" % (", ".join(changed) or "none"))
    text = "\n".join(lines)
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")

    print("mask_diff: %.0f s" % (time.time() - start))
    unknown = [mask for mask in args.held if mask not in masks]
    if unknown:
        print("mask_diff: held masks not in either file: %s" % ", ".join(unknown))
        return 2
    broken = [mask for mask in args.held if not masks[mask]]
    if broken:
        print("MASKS FAIL: held masks changed: %s" % ", ".join(broken))
        return 1
    print("MASKS PASS: held masks unchanged: %s" % (", ".join(args.held) or "none named"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
