"""Picture of a level's GDS, partitions' contents included, in KLayout.

klayout -zz -r scripts/gds_picture.py -rd gds=... -rd png=... -rd lyp=... -rd width=1280
"""
import sys

import pya

for name in ("gds", "png", "lyp", "width"):
    if name not in globals():
        sys.exit(f"gds_picture: missing -rd {name}")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().layout().top_cell().dbbox()
pixels = int(width)
height = max(1, round(pixels * box.height() / box.width()))
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"gds_picture: wrote {png}")
