# klayout -b -r scripts/layout_picture.py -rd layout=build/flow/stitch.def -rd image=build/flow/place.png
import glob
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]

missing = [path for path in lefs + [layout] if not os.path.exists(path)]
if missing:
    print("layout_picture: missing " + " ".join(missing))
    sys.exit(1)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# macros and cells only
# wires, fill and cell outlines would cover the floorplan, so the macros' M4 blockage is drawn in grey, each
# standard cell in the colour of its threshold-voltage flavour, and the outlines faintly
styles = {"M4.OBS": 0x505050, "LVTN.OBS": 0x3cb371, "RVTN.OBS": 0x4a90d9, "SLVTN.OBS": 0xd9534f}
shown = 0
layout_db = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    index = layers.current().layer_index()
    name = layout_db.get_info(index).name if index >= 0 else ""
    properties.visible = name in styles or name == "OUTLINE"
    if name in styles:
        properties.fill_color = styles[name]
        properties.frame_color = styles[name]
        properties.dither_pattern = 0
        shown += 1
    elif name == "OUTLINE":
        properties.frame_color = 0xc8c8c8
        properties.dither_pattern = 1
        properties.width = 0
    view.set_layer_properties(layers, properties)
    layers.next()
if shown != len(styles):
    print("layout_picture: %d of the %d drawn layers found in %s" % (shown, len(styles), layout))
    sys.exit(1)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1200, 420)
print("layout_picture: wrote " + image)
