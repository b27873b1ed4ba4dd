# ==================================================================
# picture_final.py    Routed and placement pictures of a level
# ==================================================================

import os
import re

import pya

level = os.environ.get("LEVEL", globals().get("level"))
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
layout_file = globals().get("def_file") or "build/%s/final.def" % level
out_dir = globals().get("out_dir") or "runs"
width = int(globals().get("width") or 1000)

MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_128x64")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# LEF paths would otherwise count from the DEF's folder
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [platform + "/lef/%s.lef" % macro for macro in MACROS] + \
    [os.path.abspath(lef) for lef in (globals().get("lefs") or "").split()]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 200/0"
lefdef.macro_resolution_mode = 1
lefdef.produce_via_geometry = False
lefdef.special_routing_suffix = ".SPECIAL"
lefdef.special_routing_datatype = 100
lefdef.instance_property_name = "INSTANCE"

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# ------------------------------------------------------------------
# Cells, macros and keep-out as shapes of the top cell
# ------------------------------------------------------------------

# Fillers only carry the rails, so they are left out. Every other
# instance becomes a box, and the instances are then removed, which
# leaves the routing and blockages of the top cell.
cells_layer = layout.layer(300, 0, "CELLS")
macros_layer = layout.layer(301, 0, "MACROS")
labels_layer = layout.layer(302, 0, "LABELS")
keepout_layer = layout.layer(303, 0, "KEEPOUT")
die_layer = layout.layer(304, 0, "DIE")

# The die area is the top cell's own outline.
outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
die = top.bbox(outline[0])
top.shapes(die_layer).insert(die)

# Label lines stand 14 pixels apart.
label_step = 14 * die.width() / width

cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("FILLER"):
        continue
    box = instance.bbox()
    if name in MACROS or name == "kvp_slice":
        top.shapes(macros_layer).insert(box)
        # One line of the label for each level of the instance path
        path = instance.property("INSTANCE").replace("/u_macro", "").split("/")
        for line, part in enumerate(path):
            offset = round((len(path) / 2 - line - 0.5) * label_step)
            label = pya.Text(part, pya.Trans(box.center().x, box.center().y + offset))
            label.halign = pya.Text.HAlignCenter
            label.valign = pya.Text.VAlignCenter
            top.shapes(labels_layer).insert(label)
    else:
        cells.insert(box)
top.shapes(cells_layer).insert(cells.merged())
top.clear_insts()

if level == "kvp_top":
    with open("flow/kvp_top/setup.tcl") as handle:
        settings = handle.read()
    size = float(re.search(r"^set keepout_size\s+(\S+)", settings, re.M).group(1))
    x_share, y_share = map(float, re.search(r"^set keepout_centre\s+\{(\S+) (\S+)\}", settings, re.M).groups())
    half = size / 2 / dbu
    x = die.left + x_share * die.width()
    y = die.bottom + y_share * die.height()
    top.shapes(keepout_layer).insert(pya.Box(round(x - half), round(y - half), round(x + half), round(y + half)))

# ------------------------------------------------------------------
# Styles
# ------------------------------------------------------------------

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("text-color", "#1f3550")

# Layers by source name, each drawn over the ones before it, with
# fill, frame, dither pattern (0 solid, 1 hollow, 2 dotted, 5 and 9
# hatched) and line width
CELLS = [("CELLS", (0x9fb8d0, 0x9fb8d0, 0, 1))]
FRAMES = [
    ("PLACEMENT_BLK", (0xf2d27a, 0xd8a820, 5, 1)),
    ("MACROS", (0xc8d2dc, 0x1f3550, 9, 2)),
    ("KEEPOUT", (0xd03030, 0xd03030, 5, 3)),
    ("DIE", (0x404040, 0x404040, 1, 1)),
    ("LABELS", (0x1f3550, 0x1f3550, 0, 1)),
]
# Signal wires of M3 to M7 are dotted, so that the cells show through.
# M2 is left out, since its short wires would cover them, and supply
# wires are on layers of their own.
WIRES = [(name, (color, color, 2, 0)) for name, color in
         (("M3", 0x5a9e3a), ("M4", 0xd2691e), ("M5", 0x8e58b8), ("M6", 0xb8860b), ("M7", 0x2a7ab8))]

indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}


def style(wires):
    view.clear_layers()
    for name, (fill, frame, dither, line) in CELLS + (WIRES if wires else []) + FRAMES:
        if name not in indexes:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source_cellview = 0
        properties.source_layer_index = indexes[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)


def save(name, wires):
    style(wires)
    box = die.to_dtype(dbu)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image_with_options(os.path.join(out_dir, name), width, height, 0, 3, 0, box, False)


save("%s_final.png" % level, True)
save("%s_final_placement.png" % level, False)
