# ==============================================================================
# paths_picture.py: worst setup paths by class drawn over the die
# ==============================================================================

import hashlib
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import timing_classes  # noqa: E402


def fail(message):
    # klayout -zz exits with 0 on SystemExit, so the failure is raised instead.
    raise RuntimeError(f"paths_picture: {message}")


def read_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return open(path).read()


def option(name, default):
    value = globals().get(name, default)
    if not re.fullmatch(r"\d+", str(value)) or int(value) < 1:
        fail(f"{name}={value} is not a positive count")
    return int(value)


def_path = globals()["def"]
report_paths = [path for path in globals()["report"].split(",") if path]
slack_path = globals().get("slacks", "")
count = option("count", "10")
per_class = option("per_class", "2")
image_width = option("width", "1200")
for name in ("PDK_ROOT", "FLOW_HOME"):
    if name not in os.environ:
        fail(f"{name} is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
macro = globals().get("macro", "RM_IHPSG13_1P_512x32_c2_bm_bist")

# ------------------------------------------------------------------------------
# Layout of the sign-off run
# ------------------------------------------------------------------------------
# The slacks belong to the layout that the run read, so a DEF rebuilt or
# replaced after the run is refused.
run_path = globals().get("run", "")
if run_path:
    try:
        run_inputs = json.loads(read_file(run_path))["inputs"]
    except (ValueError, KeyError, TypeError):
        fail(f"{run_path}: no inputs of a sign-off run")
    digest = hashlib.sha256(read_file(def_path).encode()).hexdigest()
    if not isinstance(run_inputs, dict) or digest not in run_inputs.values():
        fail(f"{def_path} is not a layout that {run_path} read")

# ------------------------------------------------------------------------------
# Cell sizes and macro pins
# ------------------------------------------------------------------------------
sizes = {}
macro_pins = {}
for lef in (f"{platform}/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{macro}.lef"):
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", read_file(lef), re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        if not size:
            fail(f"{lef}: no size for {name}")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if name.startswith("RM_"):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    macro_pins[(name, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
text = read_file(def_path)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die or "END COMPONENTS" not in text or "END PINS" not in text:
    fail(f"{def_path}: no units, die area, components or pins")
units = int(units.group(1))
die = [int(value) / units for value in die.groups()]

# DEF orientations as transformations about the origin
orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?"
                       r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
for match in component.finditer(text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]):
    master = match.group(2)
    if master not in sizes:
        fail(f"{def_path}: no LEF size for {master}")
    rotation = db.DTrans(orientations[match.group(5)])
    outline = rotation * db.DBox(0, 0, *sizes[master])
    origin = db.DVector(int(match.group(3)) / units, int(match.group(4)) / units)
    places[match.group(1).replace("\\", "")] = (master, db.DTrans(origin - outline.p1) * rotation)
if not places:
    fail(f"{def_path}: no placed components")

ports = {}
for entry in text[text.index("\nPINS"):text.index("END PINS")].split("\n    - ")[1:]:
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if placed:
        ports[entry.split()[0].replace("\\", "")] = (int(placed.group(1)) / units, int(placed.group(2)) / units)

macros = [transform * db.DBox(0, 0, *sizes[master])
          for master, transform in places.values() if master.startswith("RM_")]


def where(pin):
    """Die position of a pin of the report: a port, a macro pin or a cell centre."""
    if pin in ports:
        return ports[pin]
    instance, _, name = pin.rpartition("/")
    if instance not in places:
        fail(f"{pin} is not placed in {def_path}")
    master, transform = places[instance]
    if (master, name) in macro_pins:
        point = transform * db.DPoint(*macro_pins[(master, name)])
    else:
        point = transform * db.DPoint(sizes[master][0] / 2, sizes[master][1] / 2)
    return (point.x, point.y)


# ------------------------------------------------------------------------------
# Paths of the timing reports
# ------------------------------------------------------------------------------
signoff_slacks = {}
if slack_path:
    for line in read_file(slack_path).splitlines():
        fields = line.split("\t")
        if fields[:2] == ["slack", "max"] and len(fields) == 7:
            signoff_slacks[(fields[6], fields[5])] = float(fields[4])
    if not signoff_slacks:
        fail(f"{slack_path} holds no setup slacks")

pin_line = re.compile(r"[\^v] (\S+) \((\S+)\)\s*$")
paths = {}
for source, report_path in enumerate(report_paths):
    blocks = read_file(report_path).split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no paths in {report_path}")
    for block in blocks:
        start = block.split(None, 1)[0]
        head, _, rest = block.partition("Endpoint: ")
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if not rest or "data arrival time" not in block or not slack:
            fail(f"{report_path}: unread path from {start}")
        check = "recovery" if "recovery check" in rest.split("Path Group")[0] else "setup"
        from_port = "(input port" in head

        # The data path begins at the start port, or at the start register's
        # clock pin after the clock network
        lines = []
        for line in block.split("data arrival time")[0].splitlines():
            pin = pin_line.search(line)
            if not pin:
                continue
            name = pin.group(1)
            if not lines:
                if from_port and not (name == start and pin.group(2) == "in"):
                    continue
                if not from_port and name.rpartition("/")[0] != start:
                    continue
            lines.append(name)
        if len(lines) < 2:
            fail(f"{report_path}: no data path from {start}")
        launch = [name for name in lines if name.rpartition("/")[0] == start]
        start_pin = start if from_port else launch[-1]
        end_pin = lines[-1]
        if (start_pin, end_pin) in paths:
            continue

        points = []
        for name in lines:
            point = where(name)
            if not points or points[-1] != point:
                points.append(point)
        kind = timing_classes.classify(check, start_pin, end_pin)
        if kind is None:
            fail(f"{report_path}: {check} path {start_pin} -> {end_pin} matches no class")
        figure = signoff_slacks.get((start_pin, end_pin))
        paths[(start_pin, end_pin)] = {
            "start": start_pin, "end": end_pin, "class": kind, "points": points,
            "slack": float(slack.group(1)) if figure is None else figure,
            "source": 0 if figure is not None else source, "report": source,
        }

# ------------------------------------------------------------------------------
# Choice: the worst paths of each class, worst classes first
# ------------------------------------------------------------------------------
# A further path of a class is drawn only within 0.5 ns of the class's worst
# and where it starts or ends apart from those drawn, because paths from one
# register into a bus overlap almost to the end.
classes = {}
for path in sorted(paths.values(), key=lambda entry: entry["slack"]):
    classes.setdefault(path["class"], []).append(path)


def near(first, second, distance=50.0):
    return all(abs(a[0] - b[0]) + abs(a[1] - b[1]) < distance
               for a, b in ((first["points"][0], second["points"][0]), (first["points"][-1], second["points"][-1])))


chosen = []
for members in sorted(classes.values(), key=lambda entry: entry[0]["slack"]):
    taken = []
    for path in members:
        if len(taken) == per_class or len(chosen) + len(taken) == count:
            break
        if taken and path["slack"] > taken[0]["slack"] + 0.5:
            break
        if not any(near(path, other) for other in taken):
            taken.append(path)
    chosen += taken
    if len(chosen) == count:
        break
if not chosen:
    fail("no paths to draw")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
colours = [0xE0006A, 0x1F5FBF, 0x2CA02C, 0xFF7F0E, 0x9467BD, 0x8C564B, 0x17BECF, 0xBCBD22,
           0x000080, 0xD62728, 0xE377C2, 0x006400, 0x808000, 0x00A0A0, 0x5F3F00, 0xA00050]
if len(chosen) > len(colours):
    fail(f"{len(chosen)} paths, but colours for {len(colours)}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spr")
frame = layout.layer(db.LayerInfo(900, 0, "frame"))
lettering = layout.layer(db.LayerInfo(901, 0, "text"))
strokes = [layout.layer(db.LayerInfo(910 + index, 0, f"path{index + 1}")) for index in range(len(chosen))]
top.shapes(frame).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                   db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                   db.DPoint(die[0], die[1])], 2))
for box in macros:
    top.shapes(frame).insert(box)

# The view writes text in its own font at a fixed pixel size, so the legend
# is laid out in pixels of the image and converted to microns.
die_width = die[2] - die[0]
margin = 0.01 * die_width
pixel = (die_width + 2 * margin) / image_width
font_size, char_width, line_height = ("1", 9.5, 15) if image_width >= 1000 else ("0", 7.5, 12)


def write(string, x, y):
    top.shapes(lettering).insert(db.DText(string, db.DTrans(db.DVector(x, y))))


def tail(path):
    return "/".join(os.path.normpath(path).split(os.sep)[-3:])


def marks(layer, start, end, size):
    x, y = start
    top.shapes(layer).insert(db.DBox(x - size, y - size, x + size, y + size))
    x, y = end
    top.shapes(layer).insert(db.DPolygon([db.DPoint(x - 1.4 * size, y), db.DPoint(x, y - 1.4 * size),
                                          db.DPoint(x + 1.4 * size, y), db.DPoint(x, y + 1.4 * size)]))


for number, path in enumerate(chosen):
    top.shapes(strokes[number]).insert(db.DPath([db.DPoint(*point) for point in path["points"]], 2.5 * pixel))
    marks(strokes[number], path["points"][0], path["points"][-1], 4 * pixel)

# Path numbers beside the start points, one label for starts closer than a
# line of text, whose numbers would overlap
starts = []
for number, path in enumerate(chosen):
    x, y = path["points"][0]
    for entry in starts:
        if abs(entry[0] - x) + abs(entry[1] - y) < line_height * pixel:
            entry[2].append(number + 1)
            break
    else:
        starts.append((x, y, [number + 1]))
for x, y, numbers in starts:
    write(",".join(str(number) for number in numbers), x + 6 * pixel, y + 3 * pixel)


# Legend below the die, in columns. Register names lose the synthesis suffix
# and their D or Q pin, and names too long for the column are cut at the left.
def short(pin):
    return re.sub(r"/[DQ]$", "", re.sub(r"\$_[A-Z0-9_]*_(?=/|$)", "", pin))


def cut(name, limit):
    return name if len(name) <= limit else ".." + name[2 - limit:]


rows = [("", "class", "slack (ns)", "start point", "end point")]
for number, path in enumerate(chosen):
    mark = "*" if path["source"] else ""
    rows.append((f"{number + 1}", path["class"], f"{path['slack']:+.3f}{mark}",
                 short(path["start"]), short(path["end"])))
widths = [max(len(row[column]) for row in rows) for column in range(5)]
room = int(image_width / char_width) - 6 - sum(width + 2 for width in widths[:3]) - 2 - 3
if widths[3] + widths[4] > room:
    widths[3] = min(widths[3], max(room // 2, room - widths[4]))
    widths[4] = room - widths[3]
    rows = [row[:3] + (cut(row[3], widths[3]), cut(row[4], widths[4])) for row in rows]
columns = [die[0] + 6 * char_width * pixel]
for width in widths[:-1]:
    columns.append(columns[-1] + (width + 2) * char_width * pixel)
step = 1.45 * line_height * pixel
y = die[1] - 1.8 * line_height * pixel
for index, row in enumerate(rows):
    for column, cell in enumerate(row):
        if cell:
            write(cell, columns[column], y)
    if index:
        middle = y + 0.35 * line_height * pixel
        left, right = die[0] + 0.6 * char_width * pixel, die[0] + 4.4 * char_width * pixel
        layer = strokes[index - 1]
        top.shapes(layer).insert(db.DPath([db.DPoint(left, middle), db.DPoint(right, middle)], 2.5 * pixel))
        marks(layer, (left, middle), (right, middle), 4 * pixel)
    y -= step
sources = [report_paths[0]] + ([slack_path] if slack_path else [])
notes = ["Square: start point, diamond: end point. Slacks of " + " and ".join(tail(path) for path in sources) + "."]
if run_path:
    notes.append(f"Layout {tail(def_path)} (sha256 {digest[:12]}), as read by the sign-off run {tail(run_path)}.")
for source in range(1, len(report_paths)):
    numbers = [str(number + 1) for number, path in enumerate(chosen) if path["report"] == source]
    if numbers:
        listed = numbers[0] if len(numbers) == 1 else ", ".join(numbers[:-1]) + " and " + numbers[-1]
        notes.append(f"Path{'s' if len(numbers) > 1 else ''} {listed} as traced in {tail(report_paths[source])}.")
others = sorted({tail(report_paths[path["source"]]) for path in chosen if path["source"]})
if others:
    notes.append("* slack of " + ", ".join(others) + ", since no row of the above holds that path.")
for note in notes:
    write(note, columns[0], y)
    y -= step

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", font_size)
for name in ("grid-visible", "cell-box-visible"):
    view.set_config(name, "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("spr").cell_index(), index)
# Layers drawn later lie on top, so the worst path comes last before the text.
# The text layer itself is white, which hides the dot that marks each text's
# origin, and the letters take the view's text colour.
layers = [(900, 0x808080)] + [(910 + n, colours[n]) for n in reversed(range(len(chosen)))] + [(901, 0xFFFFFF)]
for number, colour in layers:
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if number == 900 else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = db.DBox(die[0] - margin, y + step - line_height * pixel, die[2] + margin, die[3] + margin)
view.save_image_with_options(png, image_width, round(area.height() / pixel), 0, 2, 0, area, False)
print(f"paths_picture: {len(chosen)} paths of {len(classes)} classes drawn from {len(paths)}, "
      f"slack {chosen[0]['slack']:.3f} to {max(path['slack'] for path in chosen):.3f} ns")
for number, path in enumerate(chosen):
    print(f"  {number + 1:>2} {path['class']:<12} {path['slack']:+8.3f}{'*' if path['source'] else ' '} "
          f"{path['start']} -> {path['end']}")
