# ----------------------------------------------------------------------
# gds_picture.py    Small PNG of a merged GDS for the README
# ----------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.load_layout(gds, True)
view.max_hier()

# Metal and via layers only, so that the cells read as texture
for layer in view.each_layer():
    layer.visible = layer.source_layer in (15, 17, 19, 20, 30, 40)
view.zoom_fit()

outline = view.cellview(0).layout().top_cell().dbbox()
height = int(width * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height}")
