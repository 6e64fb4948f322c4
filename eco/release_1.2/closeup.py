# Close-up of the metal-only change

import json
import os

import pya

# Read the window of the change and both GDS files
# Run as klayout -zz -r closeup.py -rd before=GDS -rd after=GDS -rd plan=JSON -rd picture=PNG
with open(plan) as handle:
    x1, y1, x2, y2 = json.load(handle)["window_um"]
window = pya.DBox(x1, y1, x2, y2)
old = pya.Layout()
old.read(before)
view = pya.LayoutView()
view.load_layout(after, True)
layout = view.active_cellview().layout()
top = layout.top_cell()
box = window.to_itype(layout.dbu)
print(f"closeup: window {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f} um")

# Draw cell outlines and the routing layers in grey, without fill and labels
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#808080")
view.set_config("cell-box-text-transform", "false")
view.max_hier()
greys = {(8, 0): 0xd8d8d8, (10, 0): 0xc0c0e0, (30, 0): 0xc0e0c0, (50, 0): 0xe0d0b0, (67, 0): 0xe0c0e0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info is not None else None
    if key in greys:
        node.fill_color = greys[key]
        node.frame_color = greys[key]
        node.dither_pattern = 1
        node.visible = True
    else:
        node.visible = False
    iterator.next()

# Mark the wires that release 1.2 adds on the metal and via layers below TopMetal1
added = pya.Region()
for number in (8, 19, 10, 29, 30, 49, 50, 66, 67):
    index_after = layout.find_layer(number, 0)
    index_before = old.find_layer(number, 0)
    if index_after is None:
        continue
    region_after = pya.Region(top.begin_shapes_rec_touching(index_after, box))
    region_before = pya.Region(old.top_cell().begin_shapes_rec_touching(index_before, box)) if index_before is not None else pya.Region()
    added += (region_after - region_before) & pya.Region(box)
marker = layout.layer(1000, 0)
top.shapes(marker).insert(added)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.name = "release 1.2 wires"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
print(f"closeup: {added.count()} shapes added in the window")
view.zoom_box(window)
view.save_image(picture, 900, 700)
print(f"closeup: wrote {picture} ({os.path.getsize(picture)} bytes)")
