# Picture of a routed ASAP7 layout for the run records, metal only:
# klayout -zz -r layout_image.py -rd gds=GDS -rd image=PNG [-rd width=PIXELS]
import os

import pya

gds = globals().get("gds")
image = globals().get("image")
if not gds or not image:
    raise SystemExit("layout_image.py: give -rd gds=... and -rd image=...")
width = int(globals().get("width") or 720)

# GDS layer, colour; upper metals last so that they are drawn on top
METALS = [(19, 0x9090a0), (20, 0x3070ff), (30, 0x20b040), (40, 0xe0a000), (50, 0xe04040), (60, 0x9040d0),
          (70, 0x30c0c0)]

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.clear_layers()
for number, colour in METALS:
    node = pya.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"layout_image: {image}, {width} x {height} pixels, {os.path.getsize(image)} bytes")
