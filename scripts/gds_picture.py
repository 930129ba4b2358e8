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

# fill and the lowest layers hide the routing at this scale
wanted = globals().get("layers")
if wanted:
    keep = set(wanted.split(","))
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = props.name.split(" ")[0] in keep or props.source_name in keep
        view.set_layer_properties(layer, props)
        layer.next()

view.zoom_fit()
box = view.box()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, height)
print(f"gds_picture: {png} {width}x{height}")
