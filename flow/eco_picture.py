# ==============================================================================
# eco_picture.py: patched layout with the ECO's cells marked
# ==============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.macro_resolution_mode = 1


# Places of the named cells in a DEF, in microns
def places(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
        name = match.group(1).replace("\\", "")
        if name in names:
            found[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


added = set()
removed = set()
for line in open(cells):
    words = line.split()
    (added if words[0] == "added" else removed).add(words[1])
added_places = places(globals()["def"], added)
text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
removed_places = places(start, removed)

view = lay.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = {}
for name in ("added", "removed", "frame"):
    marks[name] = layout.layer(db.LayerInfo(900 + len(marks), 0, name))

# Only the die, the macros and the marks are drawn.
top.shapes(marks["frame"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                            db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                            db.DPoint(die[0], die[1])], 2))
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(marks["frame"]).insert(instance.dbbox())

# Each cell is marked by a square of 8 um, so that it shows at this scale.
for key, found in (("added", added_places), ("removed", removed_places)):
    for x, y in found.values():
        top.shapes(marks[key]).insert(db.DBox(x - 2, y - 2, x + 6, y + 6))

view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
for name in ("grid-visible", "text-visible", "cell-box-visible", "ghost-cells-visible"):
    view.set_config(name, "false")

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source
    node.visible = source.startswith(("added", "removed", "frame"))
    if source.startswith("frame"):
        node.fill_color = node.frame_color = 0x808080
        node.dither_pattern = 1
    elif source.startswith("added"):
        node.fill_color = node.frame_color = 0xE0006A
        node.dither_pattern = 0
    elif source.startswith("removed"):
        node.fill_color = node.frame_color = 0x0050D0
        node.dither_pattern = 0
    layer.next()

view.zoom_fit()
view.save_image(png, 800, 500)

# A second picture frames the patch with 60 um around it.
points = list(added_places.values()) + list(removed_places.values())
xs = [x for x, _ in points]
ys = [y for _, y in points]
view.zoom_box(db.DBox(min(xs) - 60, min(ys) - 60, max(xs) + 66, max(ys) + 66))
view.save_image(zoom, 800, 500)
print(f"eco_picture: {len(added_places)} added and {len(removed_places)} removed cells marked")
