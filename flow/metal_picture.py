# ==============================================================================
# metal_picture.py: release 1.3 layout with the fix's spares and wires
# ==============================================================================

import json
import re

import klayout.db as db
import klayout.lay as lay

text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# Macros, islands and used spares
places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?"
                       r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
for match in component.finditer(text):
    places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
macros = [(x, y) for master, x, y in places.values() if master.startswith("RM_")]
macro_size = (416.64, 191.34)

islands = {}
for name, (master, x, y) in places.items():
    found = re.match(r"(spare_\d+)_", name)
    if found:
        box = islands.setdefault(found.group(1), [x, y, x + 5, y + 3.78])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + 5), max(box[3], y + 3.78)
used = [entry["cell"] for entry in json.load(open(plan))["used"]]
for cell in used:
    if cell not in places:
        raise ValueError(f"{cell} is not placed in {globals()['def']}")

# Wires of the changed nets
changed = [line.strip() for line in open(nets) if line.strip()]
nets_section = text[text.index("\nNETS"):text.index("\nEND NETS")]
bodies = {match.group(1): match.group(2)
          for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets_section, re.M | re.S)}
segments = {"new": [], "rerouted": []}
for name in changed:
    if name not in bodies:
        raise ValueError(f"{name} is not in {globals()['def']}")
    kind = "new" if name.startswith(("frame_long", "u_settings.frame_long")) else "rerouted"
    for path in re.split(r"\b(?:ROUTED|NEW)\b", bodies[name])[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        for start, end in zip(points, points[1:]):
            segments[kind].append((start, end))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spr")
marks = {name: layout.layer(db.LayerInfo(900 + index, 0, name))
         for index, name in enumerate(("frame", "island", "used", "rerouted", "new"))}
top.shapes(marks["frame"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                            db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                            db.DPoint(die[0], die[1])], 2))
for x, y in macros:
    top.shapes(marks["frame"]).insert(db.DBox(x, y, x + macro_size[0], y + macro_size[1]))
for x0, y0, x1, y1 in islands.values():
    top.shapes(marks["island"]).insert(db.DBox(x0 - 6, y0 - 6, x1 + 6, y1 + 6))
for cell in used:
    master, x, y = places[cell]
    top.shapes(marks["used"]).insert(db.DBox(x - 3, y - 3, x + 8, y + 6.78))
for kind, width in (("rerouted", 2.0), ("new", 2.5)):
    for start, end in segments[kind]:
        top.shapes(marks[kind]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], width))

colours = {"frame": 0x808080, "island": 0xF0B0D0, "used": 0xE0006A, "rerouted": 0x1F5FBF, "new": 0xE0006A}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
for name in ("grid-visible", "text-visible", "cell-box-visible"):
    view.set_config(name, "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("spr").cell_index(), index)
for name in ("frame", "island", "rerouted", "new", "used"):
    node = lay.LayerProperties()
    node.source = f"{900 + list(marks).index(name)}/0@{index + 1}"
    node.fill_color = node.frame_color = colours[name]
    node.dither_pattern = 1 if name in ("frame", "island") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 500)

# Framed on the fix
points = [point for kind in segments for segment in segments[kind] for point in segment]
points += [(places[cell][1], places[cell][2]) for cell in used]
box = db.DBox(min(p[0] for p in points) - 20, min(p[1] for p in points) - 20,
              max(p[0] for p in points) + 20, max(p[1] for p in points) + 20)
view.zoom_box(box)
view.save_image(zoom, 800, 500)
print(f"metal_picture: {len(used)} used spares, {len(changed)} nets, "
      f"{len(segments['new'])} new and {len(segments['rerouted'])} rerouted segments drawn")
