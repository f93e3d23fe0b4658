# Layout picture of a placed or routed DEF
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

# Read the DEF with the technology, cell and macro abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
print(f"layout_picture: read {def_path}, top cell {layout.top_cell().name}")

# Draw every layer on a white background and save the picture
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
height = int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(png_path, width, max(height, 1))
print(f"layout_picture: wrote {png_path}")
