# Usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs="A.lef B.lef" -rd out=PNG [-rd size=1200]
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
def_path = globals().get("def")
lef_paths = globals().get("lefs", "").split()
out_path = globals().get("out")
size = int(globals().get("size", "1200"))
layer_properties = globals().get("lyp", "")
if not def_path or not out_path or not lef_paths:
    print("layout_picture: def, lefs and out are required", file=sys.stderr)
    sys.exit(2)

# READ
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_path, options, True)
if layer_properties:
    view.load_layer_props(layer_properties)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
# Instances are drawn as their outlines, which shows where the cells sit.
view.max_hier_levels = 1
view.set_config("cell-box-color", "#3050c0")
view.zoom_fit()

# RENDER
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
if box.empty():
    print("layout_picture: the layout is empty", file=sys.stderr)
    sys.exit(1)
height = max(200, int(size * box.height() / box.width())) if box.width() > 0 else size
view.save_image(out_path, size, height)
print(f"layout_picture: wrote {out_path} ({size} x {height})")
