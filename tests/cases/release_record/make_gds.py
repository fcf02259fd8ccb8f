# Small GDS for the release record's test (variant plain, reordered or spoiled)
import sys

import klayout.db as kdb

# The reordered variant has the same geometry in the reverse order and today's dates in its
# header, where plain has none. The spoiled one has one Metal2 box moved by a database unit.
out, variant = sys.argv[1], sys.argv[2]
forward = variant != "reordered"

layout = kdb.Layout()
layout.dbu = 0.001
metal1 = layout.layer(8, 0)
metal1_pin = layout.layer(8, 25)
metal2 = layout.layer(10, 0)

names = ["case_leaf", "case_top"] if forward else ["case_top", "case_leaf"]
cells = {name: layout.create_cell(name) for name in names}
leaf, top = cells["case_leaf"], cells["case_top"]


def in_order(items):
    return items if forward else list(reversed(items))


# leaf
leaf_shapes = [
    (metal1, kdb.Box(0, 0, 480, 3780)),
    (metal1, kdb.Polygon([kdb.Point(0, 0), kdb.Point(0, 200), kdb.Point(300, 200), kdb.Point(300, 0)])),
    (metal1_pin, kdb.Text("A", kdb.Trans(240, 1000))),
]
for layer, shape in in_order(leaf_shapes):
    leaf.shapes(layer).insert(shape)

# top
shift = 1 if variant == "spoiled" else 0
top_shapes = [
    (metal2, kdb.Box(1000 + shift, 0, 1200 + shift, 8000)),
    (metal2, kdb.Box(2000, 0, 2200, 8000)),
    (metal2, kdb.Path([kdb.Point(0, 9000), kdb.Point(4000, 9000)], 300)),
    (metal1, kdb.Box(0, 0, 4000, 300)),
]
for layer, shape in in_order(top_shapes):
    top.shapes(layer).insert(shape)

net = layout.properties_id([[1, "VDD"]])
top.shapes(metal1).insert(kdb.Box(0, 7700, 4000, 8000), net)

placements = [
    kdb.CellInstArray(leaf.cell_index(), kdb.Trans(0, 0)),
    kdb.CellInstArray(leaf.cell_index(), kdb.Trans(kdb.Trans.M0, 0, 8000)),
    kdb.CellInstArray(leaf.cell_index(), kdb.Trans(500, 0), kdb.Vector(600, 0), kdb.Vector(0, 4000), 3, 2),
]
for placement in in_order(placements):
    top.insert(placement)

options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = variant == "reordered"
layout.write(out, options)
