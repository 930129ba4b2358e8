"""Render a GDS to a PNG with the kit's layer colours.

usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE [-rd width=1200] [-rd layers=M2,M3]
"""
import os

import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("gds_picture: gds and png are required")
width = int(globals().get("width", "1200"))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

PALETTE = {"M2": 0x3b6fb6, "M3": 0x2e8b57, "M4": 0xc0392b, "M5": 0x8e44ad, "M6": 0xd68910, "M7": 0x17a2b8}

# fill and the lowest layers hide the routing at this scale
wanted = globals().get("layers")
if wanted:
    keep = set(wanted.split(","))
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        # names read "19 / 0 M2 drawing": the layer's name is one of the words
        words = props.name.split()
        props.visible = "drawing" in words and any(word in keep for word in words)
        # solid, strong colours read better than the kit's pale stipples at a whole-die scale
        props.dither_pattern = 0
        for word in words:
            if word in PALETTE:
                props.fill_color = PALETTE[word]
                props.frame_color = PALETTE[word]
        view.set_layer_properties(layer, props)
        layer.next()

# the picture takes the top cell's outline, not the window's
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / max(box.width(), 1e-9))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: {png} {width}x{height}")
