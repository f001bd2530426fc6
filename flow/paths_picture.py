# ==============================================================================
# paths_picture.py: worst setup paths drawn over the die
# ==============================================================================

import re

import klayout.db as db
import klayout.lay as lay

text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# Cell places
places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?"
                       r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
for match in component.finditer(text):
    name = match.group(1).replace("\\", "")
    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
macro_size = (416.64, 191.34)
macros = [(x, y) for master, x, y in places.values() if master.startswith("RM_")]

# Data paths of the timing report
report = open(globals()["report"]).read()
paths = []
for block in report.split("Startpoint: ")[1:]:
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
    data = block.split("data arrival time")[0]
    points = []
    launched = False
    for line in data.splitlines():
        pin = re.search(r"[\^v] (\S+)/(\w+) \((\S+)\)\s*$", line)
        if not pin:
            continue
        instance, cell = pin.group(1), pin.group(3)
        if not launched:
            # The clock network ends at the launching register's clock pin
            launched = pin.group(2) in ("CLK", "A_CLK")
            if not launched:
                continue
        if instance not in places:
            raise ValueError(f"{instance} is not placed in {globals()['def']}")
        point = places[instance][1:]
        if not points or points[-1] != point:
            points.append(point)
    if len(points) >= 2 and slack:
        paths.append((float(slack.group(1)), points))
if not paths:
    raise ValueError(f"no data paths read from {globals()['report']}")
count = int(globals().get("count", "10"))
paths = sorted(paths)[:count]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spr")
frame = layout.layer(db.LayerInfo(900, 0, "frame"))
worst = layout.layer(db.LayerInfo(901, 0, "worst"))
others = layout.layer(db.LayerInfo(902, 0, "others"))
top.shapes(frame).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                   db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                   db.DPoint(die[0], die[1])], 2))
for x, y in macros:
    top.shapes(frame).insert(db.DBox(x, y, x + macro_size[0], y + macro_size[1]))
for index, (slack, points) in enumerate(paths):
    layer = worst if index == 0 else others
    top.shapes(layer).insert(db.DPath([db.DPoint(*point) for point in points], 3.0))
    for point in (points[0], points[-1]):
        top.shapes(layer).insert(db.DBox(point[0] - 5, point[1] - 5, point[0] + 5, point[1] + 5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
for name in ("grid-visible", "text-visible", "cell-box-visible"):
    view.set_config(name, "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("spr").cell_index(), index)
for number, colour in ((900, 0x808080), (902, 0x1F5FBF), (901, 0xE0006A)):
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if number == 900 else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 500)
print(f"paths_picture: {len(paths)} paths drawn, slack {paths[0][0]:.3f} to {paths[-1][0]:.3f} ns")
