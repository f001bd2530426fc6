# ==============================================================================
# spares_picture.py: release 1.2 layout with the spare islands marked
# ==============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
cell_lef = f"{platform}/lef/sg13g2_stdcell.lef"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    cell_lef,
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.macro_resolution_mode = 1
# Routing is not read, so the warnings about its unmapped layers are turned off.
options.warn_level = 0

# Cell sizes and component places, in microns
sizes = {name: (float(width), float(height)) for name, width, height in
         re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(cell_lef).read(), re.M | re.S)}
text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?"
                       r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
for match in component.finditer(text):
    places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)

# Island boxes from the spare cell list
islands = {}
for line in open(cells):
    words = line.split()
    if len(words) != 5 or words[0] != "added":
        raise ValueError(f"{cells}: unread line '{line.strip()}'")
    if words[1] not in places:
        raise ValueError(f"{words[1]} is not placed in {globals()['def']}")
    master, x, y = places[words[1]]
    box = islands.setdefault(words[3], [x, y, x, y])
    box[0] = min(box[0], x)
    box[1] = min(box[1], y)
    box[2] = max(box[2], x + sizes[master][0])
    box[3] = max(box[3], y + sizes[master][1])

view = lay.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = {}
for name in ("island", "frame"):
    marks[name] = layout.layer(db.LayerInfo(900 + len(marks), 0, name))

# Only the die, the macros and the islands are drawn.
top.shapes(marks["frame"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                            db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                            db.DPoint(die[0], die[1])], 2))
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(marks["frame"]).insert(instance.dbbox())
        macros += 1

# Each island box grows by 6 um on every side, so that it shows at this scale.
for x0, y0, x1, y1 in islands.values():
    top.shapes(marks["island"]).insert(db.DBox(x0 - 6, y0 - 6, x1 + 6, y1 + 6))

view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
for name in ("grid-visible", "text-visible", "cell-box-visible", "ghost-cells-visible"):
    view.set_config(name, "false")

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source
    node.visible = source.startswith(("island", "frame"))
    if source.startswith("frame"):
        node.fill_color = node.frame_color = 0x808080
        node.dither_pattern = 1
    elif source.startswith("island"):
        node.fill_color = node.frame_color = 0xE0006A
        node.dither_pattern = 0
    layer.next()

view.zoom_fit()
view.save_image(png, 800, 500)
print(f"spares_picture: {len(islands)} islands and {macros} macros drawn")
