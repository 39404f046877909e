# Layout picture

import os
import re

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = globals()["def"]
out_file = globals()["out"]
overlay_file = globals().get("overlay", "")

# Read the DEF over the kit's LEF layers
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
print(f"picture: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
um = 1.0 / layout.dbu

# Draw placement blockages, which the layer map leaves out
text = open(def_file).read()
section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
hard = layout.layer(900, 0, "hard blockage")
soft = layout.layer(901, 0, "soft blockage")
if section:
    for entry in section.group(0).split(";"):
        match = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            box = pya.Box(*[int(value) for value in match.group(2, 3, 4, 5)])
            top.shapes(soft if "SOFT" in match.group(1) else hard).insert(box)

# Draw overlay boxes in microns, one "x0 y0 x1 y1 level" a line, level 1 to 4
levels = [layout.layer(910 + level, 0, f"level {level}") for level in range(1, 5)]
if overlay_file:
    for line in open(overlay_file):
        fields = line.split()
        if len(fields) == 5:
            x0, y0, x1, y1 = [round(float(value) * um) for value in fields[:4]]
            level = min(4, max(1, int(fields[4])))
            top.shapes(levels[level - 1]).insert(pya.Box(x0, y0, x1, y1))

# Choose what is shown and in which colour
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), index)
style = {
    "OUTLINE": ("#404040", 1),
    "hard blockage": ("#d04040", 5),
    "soft blockage": ("#e0a030", 9),
    "Metal2.PIN": ("#2040c0", 0),
    "Metal3.PIN": ("#2040c0", 0),
    "level 1": ("#60c060", 0),
    "level 2": ("#e0e040", 0),
    "level 3": ("#f08020", 0),
    "level 4": ("#e02020", 0),
}
cellview_layout = view.active_cellview().layout()
for layer_index in cellview_layout.layer_indexes():
    info = cellview_layout.get_info(layer_index)
    name = info.name or ""
    key = next((k for k in style if name.startswith(k)), None)
    if key is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.name = key
    properties.fill_color = int(style[key][0][1:], 16)
    properties.frame_color = int(style[key][0][1:], 16)
    properties.dither_pattern = style[key][1]
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1400, 1400)
print(f"picture: wrote {out_file}")
