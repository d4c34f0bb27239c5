"""Routed layout picture"""

import argparse
import os

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Show the routing layers over the cell outlines, with the hierarchy flattened
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Show only the routing layers, so that wells and implants do not hide the wires
routing = ("met1", "met2", "met3", "met4", "met5")
shown = []
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.name.lower()
    visible = name.startswith(routing) and ("drawing" in name or "dg" in name)
    properties.visible = visible
    if visible:
        shown.append(properties.name)
    view.set_layer_properties(layer, properties)
    layer.next()
if not shown:
    raise SystemExit("layout_image: no routing layer found in the layer properties")
print(f"layout_image: showing {', '.join(shown)}")
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Size the picture to the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
print(f"layout_image: wrote {args.out} ({args.width} x {height})")
