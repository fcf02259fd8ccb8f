# Layout picture of a change: cell outlines dimmed, and the wiring of the named nets drawn bright
#   klayout -zz -r scripts/change_image.py -rd def_file=X.def -rd lefs="A.lef B.lef" -rd nets="N1 N2" \
#           -rd png=X.png -rd box="X0 Y0 X1 Y1"
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.net_property_name = "net"

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# changed wiring
wanted = set(nets.split())
layer_index = {}
found = 0
for index_in in list(layout.layer_indexes()):
    info = layout.get_info(index_in)
    for shape in top.shapes(index_in).each():
        if shape.property("net") not in wanted:
            continue
        name = info.name or str(info.layer)
        if name not in layer_index:
            layer_index[name] = layout.layer(pya.LayerInfo(900 + len(layer_index), 0, "change " + name))
        top.shapes(layer_index[name]).insert(shape)
        found += 1
if not found:
    raise RuntimeError("no wiring of the named nets in " + def_file)

view.add_missing_layers()
colours = [0xff3030, 0x30ff30, 0x40a0ff, 0xffff30, 0xff30ff, 0x30ffff]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source_layer
    if source >= 900:
        properties.visible = True
        properties.fill_color = colours[(source - 900) % len(colours)]
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        properties.width = 2
    elif "OUTLINE" in properties.source.upper() or properties.source_layer == 0 and properties.source_datatype == 0:
        properties.visible = True
        properties.fill_color = 0x303030
        properties.frame_color = 0x606060
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.set_config("background-color", "#000000")
x0, y0, x1, y1 = (float(value) for value in box.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, 1400, 1400)
print("wrote %s, %d shapes of %d nets" % (png, found, len(wanted)))
