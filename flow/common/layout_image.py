# ----------------------------------------------------------------------------
# layout_image.py
# KLayout picture of a placed database
# ----------------------------------------------------------------------------

import os

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefs += [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeregfile_64x64.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Cell outlines, M5 and M6 straps and pins only, so that the floorplan reads
keep = ("M5", "M6", "OUTLINE", "PR_bndry", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or ""
    properties.visible = any(word in properties.name or word in name or word in properties.source for word in keep)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1700, 1080)
