# Close-up of the chip's TopMetal ring and straps
#
# Run as klayout -zz -r tools/tm2_space/closeup.py -rd gds=GDS -rd picture=PNG [-rd box=x1,y1,x2,y2] (um).
# Shows TopMetal1 (126/0, blue) and TopMetal2 (134/0, red) only, on KLayout's grid and with its scale bar,
# so that the spacing of the ring's lines and of the strap pairs can be read off. It writes
# runs/tm2_space_closeup.png from the chip's final GDS with the default box, the core's south-west corner.
import os
import pya

area = [float(value) for value in (box if "box" in globals() else "320,320,480,480").split(",")]
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "true")
view.clear_layers()
for layer, datatype, colour in ((126, 0, 0x3060d0), (134, 0, 0xd03030)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2 if layer == 126 else 3
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*area))
view.save_image(picture, 800, 800)
print(f"closeup: wrote {picture} ({os.path.getsize(picture)} bytes), box {area} um")
