# ============================================================================
# layout_picture.py
# Small PNG of a GDS, run inside KLayout
# ============================================================================

import os
import sys

import pya

gds = os.environ["PICTURE_GDS"]
lyp = os.environ["PICTURE_LYP"]
out = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "420"))

if not os.path.exists(gds):
    print(f"layout_picture: no GDS {gds}")
    sys.exit(1)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Only M2 to M5 are shown. The cells' own shapes and the power straps
# above would turn the picture into noise at this size.
for layer in view.each_layer():
    words = layer.name.split()
    metal = len(words) >= 2 and words[-1] == "drawing" and words[-2][0] == "M" and words[-2][1:].isdigit()
    layer.visible = metal and 2 <= int(words[-2][1:]) <= 5

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(round(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"layout_picture: {out} {width} x {height}")
