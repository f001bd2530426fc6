# ==============================================================================
# congestion_picture.py: routing track usage per tile of a routed DEF
# ==============================================================================

import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import spare_check  # noqa: E402
import spare_plan  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SHOWN = ["Metal2", "Metal3", None]
LIMITS = (0.8, 0.9)

# Colour scale: upper edges of the bins and their colours
EDGES = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0]
COLOURS = [0xFFFFFF, 0xFFF5C0, 0xFFE38A, 0xFEC85A, 0xFDA63F, 0xF9812E,
           0xEE5524, 0xD7301F, 0xA50F15, 0x67000D, 0x000000]
RING = 0x1F5FBF


def fail(message):
    # klayout -zz exits with 0 on SystemExit, so the failure is raised instead.
    raise RuntimeError(f"congestion_picture: {message}")


def read_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return open(path).read()


def_path = globals()["def"]
png = globals()["png"]
report_path = globals().get("congestion", "")
image_width = int(globals().get("width", "1400"))
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
tech_lef = globals().get("lef", os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))

# ------------------------------------------------------------------------------
# Preferred directions and track pitches
# ------------------------------------------------------------------------------
directions = {}
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", read_file(tech_lef), re.M | re.S):
    found = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", body, re.M)
    if re.search(r"^\s*TYPE\s+ROUTING", body, re.M) and found:
        directions[name] = found.group(1)
missing = [layer for layer in LAYERS if layer not in directions]
if missing:
    fail(f"{tech_lef}: no preferred direction for {' '.join(missing)}")

text = read_file(def_path)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not die:
    fail(f"{def_path}: no UNITS or DIEAREA line")
units = int(units.group(1))
die = [int(value) / units for value in die.groups()]
try:
    components = spare_check.entries(text, "COMPONENTS", def_path)
    nets = "\n".join(spare_check.entries(text, "NETS", def_path))
except ValueError as error:
    fail(str(error))
header = text[:text.index("\nCOMPONENTS")]

macros = []
for entry in components:
    if entry.split()[2] != spare_plan.MACRO:
        continue
    place = spare_check.PLACEMENT.search(entry)
    if not place:
        fail(f"{def_path}: macro without a place: {entry[:80]}")
    width, height = spare_plan.MACRO_SIZE
    if place[4] in spare_check.SIDEWAYS:
        width, height = height, width
    macros.append(db.DBox(int(place[2]) / units, int(place[3]) / units,
                          int(place[2]) / units + width, int(place[3]) / units + height))

# Tracks across the preferred direction: Y tracks for a horizontal layer
pitches = {}
for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", header, re.M):
    if layer in LAYERS and (axis == "Y") == (directions[layer] == "HORIZONTAL"):
        pitches[layer] = int(step)
missing = [layer for layer in LAYERS if layer not in pitches]
if missing:
    fail(f"{def_path}: no tracks across the preferred direction of {' '.join(missing)}")

# Tile: the global-route gcell unless a size is given
grid = re.search(r"^GCELLGRID X -?\d+ DO \d+ STEP (\d+)", header, re.M)
if "tile" in globals():
    tile = round(float(globals()["tile"]) * units)
elif grid:
    tile = int(grid.group(1))
else:
    fail(f"{def_path}: no GCELLGRID and no tile size given")
if tile <= 0:
    fail("the tile size must be positive")
# As in global routing, the last tile of a row or column takes the remainder.
x0, y0, x1, y1 = (round(value * units) for value in die)
columns, rows = max(1, (x1 - x0) // tile), max(1, (y1 - y0) // tile)
column_edges = np.append(np.arange(columns) * tile, x1 - x0)
row_edges = np.append(np.arange(rows) * tile, y1 - y0)

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
statement = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\w+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?"
                       r"(?:\s+STYLE\s+\d+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)")
point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
segments = {layer: [] for layer in LAYERS}
others = {}
statements = 0
for match in statement.finditer(nets):
    statements += 1
    layer = match.group(1)
    points = []
    for a, b in point.findall(match.group(2)):
        x = points[-1][0] if a == "*" else int(a)
        y = points[-1][1] if b == "*" else int(b)
        points.append((x, y))
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        if xa != xb and ya != yb:
            fail(f"{def_path}: diagonal {layer} wire from ({xa}, {ya}) to ({xb}, {yb})")
        if (xa, ya) == (xb, yb):
            continue
        if layer not in segments:
            others[layer] = others.get(layer, 0) + abs(xb - xa) + abs(yb - ya)
            continue
        segments[layer].append((xa, ya, xb, yb))

# Every wiring statement must have been read; a form that the pattern misses
# would otherwise drop its wires without a word.
written = len(re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+\w+", nets))
if written != statements:
    fail(f"{def_path}: {written - statements} of {written} wiring statements not read")
if others:
    fail(f"{def_path}: wires on {' '.join(sorted(others))}, which the map does not cover")
count = sum(len(entries) for entries in segments.values())
if count == 0:
    fail(f"{def_path}: no routed wires")


def spread(low, high, across, along_edges, across_count):
    """Lengths of spans [low, high) cut at the tile edges, with their tiles."""
    along_count = along_edges.size - 1
    first = np.minimum(low // tile, along_count - 1)
    last = np.minimum(np.maximum(high - 1, low) // tile, along_count - 1)
    across_index = np.clip(across // tile, 0, across_count - 1)
    along, cross, length = [], [], []
    live = np.arange(low.size)
    offset = 0
    while live.size:
        index = first[live] + offset
        start = np.maximum(low[live], along_edges[index])
        end = np.minimum(high[live], along_edges[index + 1])
        along.append(index)
        cross.append(across_index[live])
        length.append(end - start)
        offset += 1
        live = live[first[live] + offset <= last[live]]
    return np.concatenate(along), np.concatenate(cross), np.concatenate(length)


area = np.outer(np.diff(row_edges), np.diff(column_edges)).astype(float)
share = {}
wrong_way = {}
total = {}
for layer in LAYERS:
    wires = np.array(segments[layer], dtype=np.int64).reshape(-1, 4) - [x0, y0, x0, y0]
    flat = wires[:, 1] == wires[:, 3]
    lengths = np.abs(wires[:, 2] - wires[:, 0]) + np.abs(wires[:, 3] - wires[:, 1])
    preferred = flat if directions[layer] == "HORIZONTAL" else ~flat
    used = np.zeros((rows, columns))
    chosen = wires[preferred]
    if chosen.size:
        if directions[layer] == "HORIZONTAL":
            along, cross, length = spread(chosen[:, [0, 2]].min(1), chosen[:, [0, 2]].max(1), chosen[:, 1],
                                          column_edges, rows)
            np.add.at(used, (cross, along), length)
        else:
            along, cross, length = spread(chosen[:, [1, 3]].min(1), chosen[:, [1, 3]].max(1), chosen[:, 0],
                                          row_edges, columns)
            np.add.at(used, (along, cross), length)
    share[layer] = used * pitches[layer] / area
    total[layer] = lengths.sum() / units
    wrong_way[layer] = lengths[~preferred].sum() / units
worst = np.max(np.stack([share[layer] for layer in LAYERS]), axis=0)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
tile_um = tile / units
basis = "the global-route gcell" if grid and tile == int(grid.group(1)) else "given"
print(f"congestion_picture: {def_path}, {columns} x {rows} tiles of {tile_um:g} um ({basis}), "
      f"{count} wire segments")


def figures(values):
    place = np.unravel_index(np.argmax(values), values.shape)
    return {"mean": values.mean(), "p99": np.percentile(values, 99), "max": values.max(),
            "above": [int((values > limit).sum()) for limit in LIMITS],
            "at": (die[0] + place[1] * tile_um, die[1] + place[0] * tile_um)}


table = []
for layer in LAYERS + [None]:
    entry = figures(worst if layer is None else share[layer])
    entry["layer"] = layer or "max"
    entry["direction"] = "-" if layer is None else directions[layer][0]
    entry["pitch"] = "-" if layer is None else f"{pitches[layer] / units:.2f}"
    entry["wire"] = "-" if layer is None else f"{total[layer] / 1000:.1f}"
    entry["wrong"] = "-" if layer is None or not total[layer] else f"{100 * wrong_way[layer] / total[layer]:.1f}"
    table.append(entry)
heading = (f"{'layer':<10} {'dir':>3} {'pitch':>5} {'wire mm':>8} {'wrong %':>7} {'mean':>6} {'p99':>6} "
           f"{'max':>6} {'>80%':>6} {'>90%':>6}  worst tile (um)")
print(heading)
for entry in table:
    print(f"{entry['layer']:<10} {entry['direction']:>3} {entry['pitch']:>5} {entry['wire']:>8} {entry['wrong']:>7} "
          f"{entry['mean']:6.1%} {entry['p99']:6.1%} {entry['max']:6.1%} {entry['above'][0]:6d} "
          f"{entry['above'][1]:6d}  " + (f"({entry['at'][0]:.1f}, {entry['at'][1]:.1f})" if entry["max"] else "-"))
print("Usage is the wire length in the preferred direction over the tile's track length, and the means")
print("are over every tile of the die, macros included. Wrong-way wire is left out of the usage.")

# ------------------------------------------------------------------------------
# Global-route congestion report
# ------------------------------------------------------------------------------
if report_path:
    report = read_file(report_path)
    violations = re.findall(r"violation type: (\w+) congestion\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) "
                            r"usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                            r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)", report)
    if len(violations) != report.count("violation type:"):
        fail(f"{report_path}: {report.count('violation type:') - len(violations)} entries not read")
    print(f"{report_path}: {len(violations)} congested gcells")
    def span(low, high, origin, count):
        first = min(int((low - origin) / tile_um), count - 1)
        return first, min(max(first, math.ceil((high - origin) / tile_um) - 1), count - 1)

    for kind, capacity, usage, _over, *box, layer in violations:
        bx0, by0, bx1, by1 = (float(value) for value in box)
        i0, i1 = span(bx0, bx1, die[0], columns)
        j0, j1 = span(by0, by1, die[1], rows)
        direction = "VERTICAL" if kind == "Vertical" else "HORIZONTAL"
        mapped = ", ".join(f"{name} {share[name][j0:j1 + 1, i0:i1 + 1].max():.0%}"
                           for name in LAYERS if directions[name] == direction)
        print(f"  {kind.lower()} capacity {capacity} usage {usage} on layer {layer} at "
              f"({bx0:g}, {by0:g}) - ({bx1:g}, {by1:g}); this map there: {mapped}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Panels: Metal2 and Metal3 above, the maximum over layers and the key below
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bins = [layout.layer(db.LayerInfo(800 + index, 0)) for index in range(len(COLOURS))]
outline = layout.layer(db.LayerInfo(900, 0))
ring = layout.layer(db.LayerInfo(901, 0))
lettering = layout.layer(db.LayerInfo(902, 0))

die_width, die_height = die[2] - die[0], die[3] - die[1]
gap = 0.06 * die_width
pixel = (2 * die_width + 3 * gap) / image_width
char_width, line_height = 9.5, 15
title_room = 2.2 * line_height * pixel
offsets = [(gap, -title_room), (2 * gap + die_width, -title_room),
           (gap, -2 * title_room - die_height - gap / 2), (2 * gap + die_width, -2 * title_room - die_height - gap / 2)]


def write(string, x, y):
    top.shapes(lettering).insert(db.DText(string, db.DTrans(db.DVector(x, y))))


def frame(layer, box, width):
    top.shapes(layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                       db.DPoint(box.left, box.top), box.p1], width))


for panel, layer in enumerate(SHOWN):
    values = worst if layer is None else share[layer]
    level = np.searchsorted(EDGES, values, side="right")
    dx, dy = offsets[panel]
    shift = db.DVector(dx - die[0], dy - die[3])
    for index in range(len(COLOURS)):
        rows_of, columns_of = np.nonzero(level == index)
        if not rows_of.size:
            continue
        region = db.Region()
        for j, i in zip(rows_of.tolist(), columns_of.tolist()):
            region.insert(db.DBox((x0 + column_edges[i]) / units, (y0 + row_edges[j]) / units,
                                  (x0 + column_edges[i + 1]) / units, (y0 + row_edges[j + 1]) / units)
                          .moved(shift).to_itype(layout.dbu))
        top.shapes(bins[index]).insert(region.merged())
    frame(outline, db.DBox(*die).moved(shift), 1.5 * pixel)
    for macro in macros:
        frame(outline, macro.moved(shift), 1.5 * pixel)

    entry = table[LAYERS.index(layer)] if layer else table[-1]
    wx, wy = entry["at"]
    box = db.DBox(wx, wy, wx + tile_um, wy + tile_um).moved(shift).enlarged(6 * pixel, 6 * pixel)
    frame(ring, box, 2.5 * pixel)
    write(f"{entry['max']:.0%}", box.right + 3 * pixel, box.top)
    name = f"{layer}, {directions[layer].lower()}" if layer else "Maximum over all layers"
    write(f"{name}: worst tile {entry['max']:.0%} at ({wx:.0f}, {wy:.0f}) um", dx, dy + 0.6 * line_height * pixel)

# Key: colour scale and the table
kx, ky = offsets[3]
ky += 0.6 * line_height * pixel
write(f"Track usage per {tile_um:g} um tile", kx, ky)
step = 1.5 * line_height * pixel
for index in range(len(COLOURS)):
    y = ky - (index + 1.5) * step
    top.shapes(bins[index]).insert(db.DBox(kx, y, kx + 3 * char_width * pixel, y + line_height * pixel))
    frame(outline, db.DBox(kx, y, kx + 3 * char_width * pixel, y + line_height * pixel), 1.0 * pixel)
    low = 0 if index == 0 else EDGES[index - 1]
    label = f"{low:.0%} to {EDGES[index]:.0%}" if index < len(EDGES) else f"{EDGES[-1]:.0%} or more"
    write(label, kx + 4.5 * char_width * pixel, y + 0.1 * line_height * pixel)
tx = kx + 20 * char_width * pixel
write(f"{'layer':<10} {'mean':>6} {'p99':>6} {'max':>6} {'>80%':>6} {'>90%':>6}", tx, ky - 1.5 * step)
for index, entry in enumerate(table):
    write(f"{entry['layer']:<10} {entry['mean']:6.1%} {entry['p99']:6.1%} {entry['max']:6.1%} "
          f"{entry['above'][0]:6d} {entry['above'][1]:6d}", tx, ky - (index + 2.5) * step)
notes = ["Usage is the wire length in the preferred direction over the",
         "track length of the tile, at the DEF's track pitch. Power straps",
         "and macro blockages are not taken off the capacity.",
         "Grey: die and macro outlines. Blue ring: worst tile of each map."]
for index, note in enumerate(notes):
    write(note, kx, ky - (len(COLOURS) + 2.5 + index) * step)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "1")
for name in ("grid-visible", "cell-box-visible"):
    view.set_config(name, "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("congestion").cell_index(), index)
# The text layer is white, which hides the dot that marks each text's origin,
# and the letters take the view's text colour.
for number, colour in [(800 + n, COLOURS[n]) for n in range(len(COLOURS))] + [(900, 0x808080), (901, RING),
                                                                              (902, 0xFFFFFF)]:
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
bottom = offsets[2][1] - die_height - gap / 2
picture = db.DBox(0, bottom, 2 * die_width + 3 * gap, gap / 2)
view.save_image_with_options(png, image_width, round(picture.height() / pixel), 0, 1, 0, picture, False)
print(f"congestion_picture: wrote {png}")
