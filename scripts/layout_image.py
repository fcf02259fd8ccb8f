# Layout picture of a DEF with its LEFs, run by KLayout:
#   klayout -zz -r scripts/layout_image.py -rd def_file=X.def -rd lefs="A.lef B.lef" -rd png=X.png
#           [-rd box="X0 Y0 X1 Y1"]   (a window in um; the whole layout without it)
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#000000")
window = globals().get("box")
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png, 1400, 1400)
print("wrote " + png)
