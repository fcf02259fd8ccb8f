#!/usr/bin/env python3
"""Check a sealed and filled GDS against the flow's final GDS.

    check_sealed_gds.py FINAL.gds SEALED.gds DIE_UM

Exit 1 on a miss, 2 when an input can't be read.
"""
import collections
import sys

FILL_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]
EDGE_SEAL = (39, 0)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    return layout, tops


def instances(layout, cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        found[(layout.cell(inst.cell_index).name, str(inst.trans), inst.size())] += 1
    return found


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return counts


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    final_path, sealed_path, die = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        final, final_tops = read(final_path)
        sealed, sealed_tops = read(sealed_path)
    except Exception as error:  # pylint: disable=broad-except
        print(f"check_sealed_gds: can't read an input: {error}")
        return 2
    if len(final_tops) != 1:
        print(f"check_sealed_gds: {final_path} has {len(final_tops)} top cells")
        return 2

    misses = []
    top = final_tops[0]
    if [cell.name for cell in sealed_tops] != [top.name]:
        misses.append(f"top cells {[cell.name for cell in sealed_tops]}, expected [{top.name}]")
    sealed_top = sealed.cell(top.name)
    if sealed_top is None:
        misses.append(f"no cell {top.name}")
    else:
        # the design's cells and wires, unchanged in the top cell
        old = instances(final, top)
        new = instances(sealed, sealed_top)
        lost = old - new
        if lost:
            misses.append(f"{sum(lost.values())} instances of the final GDS are missing, e.g. {next(iter(lost))}")
        old_shapes = shape_counts(final, top)
        new_shapes = shape_counts(sealed, sealed_top)
        for layer, count in old_shapes.items():
            if new_shapes.get(layer, 0) < count:
                misses.append(f"layer {layer[0]}/{layer[1]} has {new_shapes.get(layer, 0)} shapes, {count} before")

        # seal ring and fill
        ring = [name for (name, _, _) in new if "sealring" in name.lower()]
        if not ring:
            misses.append("no seal ring instance in the top cell")
        edge = sealed.find_layer(*EDGE_SEAL)
        if edge is None or sealed_top.bbox_per_layer(edge).empty():
            misses.append("no EdgeSeal shapes")
        # fill: new instances in the top cell whose cells draw on each fill layer
        added = new - old
        for layer in FILL_LAYERS:
            index = sealed.find_layer(*layer)
            count = 0
            if index is not None:
                for (name, _, size), times in added.items():
                    if not sealed.cell(name).bbox_per_layer(index).empty():
                        count += times * size
            print(f"fill {layer[0]}/{layer[1]}: {count} cells")
            if count == 0:
                misses.append(f"no fill on {layer[0]}/{layer[1]}")

        box = sealed_top.dbbox()
        expected = db.DBox(0, 0, die, die)
        if box != expected:
            misses.append(f"outline {box}, expected {expected}")

    for miss in misses:
        print(f"MISS {miss}")
    print("RESULT " + ("MISS" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        import klayout.db as db
    except ImportError as error:
        print(f"check_sealed_gds: {error}")
        sys.exit(2)
    sys.exit(main())
