# Layout picture

import os
import pya

# Read the DEF with the kit's and the partition's LEF views
# Run as klayout -zz -r tools/layout_png.py -rd layout=DEF -rd picture=PNG
definition = layout
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
views = os.environ.get("PARTITION_VIEWS", "build/fde_stream/views")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in
                                   ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
options.lefdef_config.lef_files += [os.path.join(views, "fde_stream.lef")]
options.lefdef_config.macro_resolution_mode = 1
print(f"layout_png: reading {definition}")

# Draw cells and power straps without labels
view = pya.LayoutView()
view.load_layout(definition, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 770)
print(f"layout_png: wrote {picture} ({os.path.getsize(picture)} bytes)")
