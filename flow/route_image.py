import os
import sys

import pya

WIDTH = 900  # pixels
SHOWN = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 100: "BOUNDARY"}

gds_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# M2 to M7 are drawn, because the M1 pins and rails would cover the routing.
layout = view.active_cellview().layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    layer.visible = info is not None and info.layer in SHOWN and info.datatype == 0
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.zoom_fit()

box = layout.top_cell().bbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(png_file, WIDTH, height)
print(f"IMAGE: wrote {png_file} ({WIDTH} x {height})")
