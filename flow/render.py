# =============================================================================
# render.py
# PNG picture of a placed or routed DEF
# =============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

# LEF and DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_labels = False
config.macro_resolution_mode = 1
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Layer colours, cell outlines and the upper metals only
colours = {"OUTLINE": 0x5070a0, "M4": 0x60a060, "M5": 0xd08020, "M6": 0xc040c0, "M7": 0x40a0a0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name
    key = next((k for k in colours if name.startswith(k + " ") or name.startswith(k + ".") or name == k), None)
    if key is None:
        properties.visible = False
    else:
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 1 if key == "OUTLINE" else 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
width = int(os.environ.get("RENDER_WIDTH", "1600"))
height = int(os.environ.get("RENDER_HEIGHT", "1000"))
view.save_image(png_file, width, height)
