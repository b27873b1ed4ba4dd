# ==================================================================
# picture.py    Layout picture of a placed level
# ==================================================================

import os
import pya

level = os.environ.get("LEVEL", globals().get("level"))
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
build = "build/" + level

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# LEF paths would otherwise count from the DEF's folder
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [platform + "/lef/%s.lef" % macro for macro in
     ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_128x64")] + \
    [os.path.abspath(lef) for lef in globals().get("lefs", "").split()]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 200/0"
lefdef.macro_resolution_mode = 1
lefdef.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(build + "/place.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Macros, cell outlines, free strips and pins only
styles = {"M4.OBS": (0xa0b4c8, 0), "OUTLINE": (0x2f5f8a, 1), "PLACEMENT_BLK": (0xe8c060, 2),
          "M4.PIN": (0xc03030, 0), "M5.PIN": (0xc03030, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    style = styles.get(properties.source_name)
    properties.visible = style is not None
    if style:
        properties.fill_color = style[0]
        properties.frame_color = style[0]
        properties.dither_pattern = style[1]
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).cell.dbbox()
width = 1600
view.zoom_box(box)
view.save_image(build + "/place.png", width, int(width * box.height() / box.width()))
