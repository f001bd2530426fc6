#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py: places of the spare-cell islands on the routed release 1.1 layout
# ==============================================================================
"""Island centres for the spare cells of release 1.2 (doc/plan.rst section 11).

The lattice follows from the standard-cell band between the two macro rows:
rows of islands, every second row shifted by half a pitch, spaced so that
every point of the band lies within the lattice reach (Manhattan) of an
island centre. Each lattice point then moves to the nearest centre whose
window holds enough filler, lies outside the macro halos, keeps clear of the
core edge and of every pin, and crosses no gcell that the routing-usage map of
the layout shows full. The map is the wire length of each routing layer in
each 7.2 um gcell over the capacity that global routing offered there (its
tracks less the flow's layer adjustment).

Writes the plan (JSON) and a picture of the usage map with the islands.
"""

import argparse
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

GCELL_UM = 7.2
# Routing layers: preferred-direction pitch (um) and the global router's
# capacity adjustment (flow/settings.tcl)
LAYERS = {
    "Metal2": (0.48, 0.40),
    "Metal3": (0.42, 0.30),
    "Metal4": (0.48, 0.15),
    "Metal5": (0.42, 0.15),
}
FILL_WIDTH = {"sg13g2_fill_1": 0.48, "sg13g2_fill_2": 0.96, "sg13g2_fill_4": 1.92, "sg13g2_fill_8": 3.84}
MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MACRO_SIZE = (416.64, 191.34)
MACRO_HALO_UM = 20.0
ROW_HEIGHT_UM = 3.78
# Cells that must lie near an island: the registers, and every cell of the
# register port and the settings
RULE_MASTERS = r"sg13g2_sdfrbpq_"
RULE_NAMES = r"u_(regport|settings)\."


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n) * int(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    orient = {int(y): o for y, o in re.findall(r"^ROW \S+ \S+ \d+ (\d+) (\S+) DO", text, re.M)}
    if not rows:
        raise ValueError(f"{path}: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT_UM)
    comps = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    macros, fillers, targets = [], [], []
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", comps, re.M):
        if master == MACRO:
            macros.append((int(x) / units, int(y) / units))
        elif master in FILL_WIDTH:
            fillers.append((int(x), int(y), round(FILL_WIDTH[master] * units)))
        if re.match(RULE_MASTERS, master) or re.match(RULE_NAMES, name.replace("\\", "")):
            targets.append((name, master, int(x), int(y)))
    if len(macros) != 6 or not fillers:
        raise ValueError(f"{path}: {len(macros)} macros and {len(fillers)} fillers")
    pins_text = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for entry in pins_text.split("\n    - ")[1:]:
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        placed = re.search(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            raise ValueError(f"{path}: pin without a place: {entry.split()[0]}")
        pins.append((int(placed.group(1)) / units, int(placed.group(2)) / units))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    return units, die, core, macros, fillers, pins, nets, orient, targets


def usage_map(nets, units, die):
    """Share of each layer's global-routing capacity that the wires use, per gcell."""
    size = GCELL_UM * units
    nx = int(die[2] * units // size) + 1
    ny = int(die[3] * units // size) + 1
    length = {layer: np.zeros((ny, nx)) for layer in LAYERS}
    statement = re.compile(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\w+)?)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    segments = 0
    for match in statement.finditer(nets):
        layer = match.group(1)
        if layer not in length:
            continue
        points = []
        last_x = last_y = None
        for a, b in point.findall(match.group(2)):
            x = last_x if a == "*" else int(a)
            y = last_y if b == "*" else int(b)
            points.append((x, y))
            last_x, last_y = x, y
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments += 1
            if y1 == y2:
                lo, hi = sorted((x1, x2))
                j = int(y1 // size)
                for i in range(int(lo // size), int(hi // size) + 1):
                    span = min(hi, (i + 1) * size) - max(lo, i * size)
                    if span > 0:
                        length[layer][j, i] += span
            else:
                lo, hi = sorted((y1, y2))
                i = int(x1 // size)
                for j in range(int(lo // size), int(hi // size) + 1):
                    span = min(hi, (j + 1) * size) - max(lo, j * size)
                    if span > 0:
                        length[layer][j, i] += span
    if segments == 0:
        raise ValueError("no routed wires in the DEF")
    share = {}
    for layer, (pitch, adjustment) in LAYERS.items():
        capacity = (GCELL_UM / pitch) * size * (1.0 - adjustment)
        share[layer] = length[layer] / capacity
    return share, segments


def read_lef(path):
    """Width (um) and signal input pins of each cell of a LEF."""
    cells = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY", body)
        inputs = [pin for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S)
                  if "DIRECTION INPUT" in pin_body]
        if size:
            cells[name] = (float(size.group(1)), inputs)
    return cells


def island_cells(config, lef):
    """An island's cells, widest first: (kind, master, number, width, inputs)."""
    cells = []
    inputs = 0
    for entry in config["mix"]:
        if entry["master"] not in lef:
            raise ValueError(f"no cell {entry['master']} in the LEF")
        width, pins = lef[entry["master"]]
        for number in range(entry["count"]):
            cells.append((entry["kind"], entry["master"], number, width, pins))
            inputs += len(pins)
    for kind, master, count in (("tielo", config["tie_low"], math.ceil(inputs / config["tie_max_loads"])),
                                ("tiehi", config["tie_high"], config["tie_high_count"])):
        if master not in lef:
            raise ValueError(f"no cell {master} in the LEF")
        for number in range(count):
            cells.append((kind, master, number, lef[master][0], lef[master][1]))
    return sorted(cells, key=lambda c: (-c[3], c[0], c[2]))


def pack(cx, cy, half_w, half_h, cells, runs, units):
    """Places in free runs within a box round (cx, cy) for every cell, nearest the
    centre first, or None if one does not fit."""
    site = round(0.48 * units)
    origin = round(10.08 * units)
    x_lo, x_hi = round((cx - half_w) * units), round((cx + half_w) * units)
    y_lo, y_hi = round((cy - half_h) * units), round((cy + half_h) * units)
    height = round(ROW_HEIGHT_UM * units)
    local = {y: [[max(a, x_lo), min(b, x_hi)] for a, b in row if b > x_lo and a < x_hi]
             for y, row in runs.items() if y >= y_lo and y + height <= y_hi}
    centre_x, centre_y = round(cx * units), round(cy * units)
    placed = []
    for kind, master, number, width_um, _pins in cells:
        width = round(width_um * units)
        best = None
        for y, row in local.items():
            for index, (a, b) in enumerate(row):
                first = a + (origin - a) % site
                last = b - width
                if last < first:
                    continue
                want = centre_x - width // 2
                x = min(max(first + round((want - first) / site) * site, first), last - (last - first) % site)
                cost = abs(x + width // 2 - centre_x) + abs(y + height // 2 - centre_y)
                if best is None or cost < best[0]:
                    best = (cost, y, index, x)
        if best is None:
            return None
        _cost, y, index, x = best
        a, b = local[y][index]
        local[y][index:index + 1] = [run for run in ([a, x], [x + width, b]) if run[1] > run[0]]
        placed.append({"x": x, "y": y, "width": width})
    return placed


def take(runs, y, x0, x1):
    """Takes a span out of the free runs of a row."""
    row = runs[y]
    for index, (a, b) in enumerate(row):
        if a <= x0 and x1 <= b:
            row[index:index + 1] = [run for run in ([a, x0], [x1, b]) if run[1] > run[0]]
            return
    raise ValueError(f"span {x0}-{x1} of row {y} is not free")


def tie_loads(name, members, cells, config):
    """Every spare input onto a tie-low net of its island, at most tie_max_loads
    each, in order of the cells' places; the tie-high cells stay unloaded."""
    pins = {master: inputs for _kind, master, _number, _width, inputs in cells}
    inputs = []
    for member in sorted(members, key=lambda m: (m["x"], m["y"])):
        if member["kind"] in ("tielo", "tiehi"):
            continue
        inputs += [(member["name"], pin) for pin in pins[member["master"]]]
    lows = sorted((m for m in members if m["kind"] == "tielo"), key=lambda m: (m["x"], m["y"]))
    size = config["tie_max_loads"]
    ties = []
    for number, tie in enumerate(lows):
        loads = inputs[number * size:(number + 1) * size]
        ties.append({"cell": tie["name"], "net": f"{name}_lo{number}", "loads": [list(load) for load in loads]})
    if sum(len(t["loads"]) for t in ties) != len(inputs):
        raise ValueError(f"{name}: {len(inputs)} inputs for {len(lows)} tie cells")
    return ties


def tcl_plan(plan, prefix):
    """The islands as a Tcl dict for flow/spares.tcl, which has no JSON reader."""
    lines = ["# Generated by scripts/spare_plan.py: spare-cell islands of release 1.2",
             f"set spare_prefix {prefix}", "set spare_islands {"]
    for island in plan["islands"]:
        lines.append(f"  {{name {island['name']} cells {{")
        for cell in island["cells"]:
            lines.append(f"    {{name {cell['name']} master {cell['master']} kind {cell['kind']} "
                         f"x {cell['x']} y {cell['y']} orient {cell['orient']}}}")
        lines.append("  } ties {")
        for tie in island["ties"]:
            loads = " ".join(f"{{{cell} {pin}}}" for cell, pin in tie["loads"])
            lines.append(f"    {{cell {tie['cell']} net {tie['net']} loads {{{loads}}}}}")
        lines.append("  }}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def lattice(band, reach, rows, keepout):
    """Staggered lattice over the band {x0 y0 x1 y1} (doc/plan.rst 11.2)."""
    x0, y0, x1, y1 = band
    width, height = x1 - x0, y1 - y0
    # Edge rows: e + a/2 <= R. Between rows: b/2 + a/4 <= R - k/2, where k is
    # how far the end islands of the shifted rows stand inside the core edge.
    # With 2e + (rows - 1) b = H, the largest pitch a that meets all three:
    if rows < 2:
        raise ValueError("the lattice needs two rows or more")
    a_max = (reach - keepout / 2 - (height - 2 * reach) / (2 * (rows - 1))) / (0.5 / (rows - 1) + 0.25)
    columns = math.ceil(width / a_max)
    a = width / columns
    e = reach - a / 2
    b = (height - 2 * e) / (rows - 1)
    if e < 0 or b / 2 + a / 4 + keepout / 2 > reach + 1e-9:
        raise ValueError("the lattice cannot meet its reach")
    points = []
    for row in range(rows):
        y = y0 + e + row * b
        if row % 2 == 0:
            xs = [x0 + a / 2 + a * k for k in range(columns)]
        else:
            xs = [x0 + a * k for k in range(columns + 1)]
            xs[0] = x0 + keepout
            xs[-1] = x1 - keepout
        points += [(x, y, row) for x in xs]
    return points, {"pitch_x_um": a, "pitch_y_um": b, "edge_um": e, "columns": columns}


def worst_reach(points, band, step=4.0):
    """Largest Manhattan distance from a point of the band to its nearest centre."""
    x0, y0, x1, y1 = band
    xs = np.arange(x0, x1 + step / 2, step)
    ys = np.arange(y0, y1 + step / 2, step)
    gx, gy = np.meshgrid(xs, ys)
    best = np.full(gx.shape, np.inf)
    for x, y, *_ in points:
        best = np.minimum(best, np.abs(gx - x) + np.abs(gy - y))
    return float(best.max())


def write_png(path, image):
    """RGB uint8 array (rows top down) as a PNG file."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                          + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout of release 1.1")
    parser.add_argument("--config", required=True, help="flow/spares.json")
    parser.add_argument("--lef", required=True, help="standard-cell LEF that the flow reads")
    parser.add_argument("--out", required=True, help="plan (JSON)")
    parser.add_argument("--png", required=True, help="usage map with the islands")
    args = parser.parse_args()

    config = json.loads(Path(args.config).read_text())
    units, die, core, macros, fillers, pins, nets, orient, found = read_def(args.def_path)
    share, segments = usage_map(nets, units, die)
    worst = np.max(np.stack(list(share.values())), axis=0)

    # Band between the macro rows, halos excluded
    south = [y for x, y in macros if y < (core[1] + core[3]) / 2]
    north = [y for x, y in macros if y >= (core[1] + core[3]) / 2]
    band = (core[0], max(south) + MACRO_SIZE[1] + MACRO_HALO_UM, core[2], min(north) - MACRO_HALO_UM)
    halos = [(x - MACRO_HALO_UM, y - MACRO_HALO_UM, x + MACRO_SIZE[0] + MACRO_HALO_UM, y + MACRO_SIZE[1] + MACRO_HALO_UM)
             for x, y in macros]

    reach = config["lattice_reach_um"]
    # The end islands of the shifted rows stand as near the core edge as the
    # edge keep-out lets their window.
    end_inset = config["edge_keepout_um"] + config["window_um"][0] / 2
    points, pitches = lattice(band, reach, config["lattice_rows"], end_inset)
    lattice_worst = worst_reach(points, band)
    if lattice_worst > reach + 4.0:
        raise ValueError(f"lattice reaches {lattice_worst:.1f} um, more than {reach} um")

    # Free runs of each row: neighbouring fillers joined, in database units
    runs = {}
    for x, y, width in sorted(fillers):
        row = runs.setdefault(y, [])
        if row and row[-1][1] == x:
            row[-1][1] = x + width
        else:
            row.append([x, x + width])

    win_w, win_h = config["window_um"]
    keep_edge = config["edge_keepout_um"]
    keep_pin = config["pin_keepout_um"]
    full = config["full_share"]
    lef = read_lef(args.lef)
    cells = island_cells(config, lef)
    widths = {master: round(width * units) for master, (width, _pins) in lef.items()}
    targets = [((x + widths[master] / 2) / units, y / units + ROW_HEIGHT_UM / 2) for _n, master, x, y in found]

    def reasons(x0, y0, x1, y1):
        """Why a box {x0 y0 x1 y1} may hold no island; empty if it may."""
        found = []
        if x0 < core[0] + keep_edge or x1 > core[2] - keep_edge or y0 < core[1] or y1 > core[3]:
            found.append("edge")
        for hx0, hy0, hx1, hy1 in halos:
            if x1 > hx0 and x0 < hx1 and y1 > hy0 and y0 < hy1:
                found.append("halo")
                break
        for px, py in pins:
            if px > x0 - keep_pin and px < x1 + keep_pin and py > y0 - keep_pin and py < y1 + keep_pin:
                found.append("pin")
                break
        if not found:
            i0, i1 = int(x0 / GCELL_UM), int(x1 / GCELL_UM)
            j0, j1 = int(y0 / GCELL_UM), int(y1 / GCELL_UM)
            if worst[j0:j1 + 1, i0:i1 + 1].max() >= full:
                found.append("full")
        return found

    islands = []
    step = 2.4
    search = config["search_um"]
    offsets = sorted(((dx * step, dy * step) for dx in range(-int(search / step), int(search / step) + 1)
                      for dy in range(-int(search / step), int(search / step) + 1)
                      if abs(dx) + abs(dy) <= search / step),
                     key=lambda d: (abs(d[0]) + abs(d[1]), d[1], d[0]))
    def place_island(index, lx, ly, kind):
        """The island nearest (lx, ly) that passes every rule and fits."""
        name = f"{config['prefix']}{index:02d}"
        chosen = None
        refused = []
        for dx, dy in offsets:
            cx, cy = lx + dx, ly + dy
            why = reasons(cx - win_w / 2, cy - win_h / 2, cx + win_w / 2, cy + win_h / 2)
            if not why:
                placed = pack(cx, cy, win_w / 2, win_h / 2, cells, runs, units)
                if placed is None:
                    why = ["no room"]
            if (dx, dy) == (0.0, 0.0):
                refused = why
            if not why:
                chosen = (cx, cy, placed)
                break
        if chosen is None:
            raise ValueError(f"no place within {search} um of {kind} point {index} ({lx:.1f}, {ly:.1f})")
        cx, cy, placed = chosen
        # Runs that this island takes are not free for the next one.
        for cell in placed:
            take(runs, cell["y"], cell["x"], cell["x"] + cell["width"])
        members = []
        for cell, (kind_of, master, number, _width, _inputs) in zip(placed, cells):
            members.append({"name": f"{name}_{kind_of}{number}", "master": master, "kind": kind_of,
                            "x": cell["x"], "y": cell["y"], "orient": orient[cell["y"]]})
        ties = tie_loads(name, members, cells, config)
        xs = [m["x"] / units for m in members]
        ys = [m["y"] / units for m in members]
        i0, i1 = int((cx - win_w / 2) / GCELL_UM), int((cx + win_w / 2) / GCELL_UM)
        j0, j1 = int((cy - win_h / 2) / GCELL_UM), int((cy + win_h / 2) / GCELL_UM)
        return {
            "name": name,
            "source": kind,
            "x_um": round(cx, 2), "y_um": round(cy, 2),
            "aim_um": [round(lx, 2), round(ly, 2)],
            "shift_um": round(abs(cx - lx) + abs(cy - ly), 2),
            "refused_at_aim": refused,
            "box_um": [round(min(xs), 2), round(min(ys), 2), round(max(xs), 2), round(max(ys), 2)],
            "usage_max": round(float(worst[j0:j1 + 1, i0:i1 + 1].max()), 3),
            "cells": members,
            "ties": ties,
        }

    def centres(island):
        return [((m["x"] + widths[m["master"]] / 2) / units, m["y"] / units + ROW_HEIGHT_UM / 2)
                for m in island["cells"]]

    def reach_of(x, y, placed):
        """Distance from (x, y) to the farthest cell of its nearest whole island."""
        return min(max(abs(x - mx) + abs(y - my) for mx, my in centres(island)) for island in placed)

    for index, (lx, ly, _row) in enumerate(points):
        islands.append(place_island(index, lx, ly, "lattice"))
    placed_worst = worst_reach([(i["x_um"], i["y_um"]) for i in islands], band)

    # Where a lattice island had to move far, a register or port cell can be
    # left out of reach. Each such cell, farthest first, gets an infill
    # island aimed at it, until every one is in reach.
    limit = config["reach_um"]
    for _round in range(config["max_infill"] + 1):
        missed = sorted(((reach_of(x, y, islands), x, y) for x, y in targets), reverse=True)
        if missed[0][0] <= limit:
            break
        if _round == config["max_infill"]:
            raise ValueError(f"{sum(1 for m in missed if m[0] > limit)} cells stay beyond {limit} um "
                             f"after {config['max_infill']} infill islands")
        _distance, x, y = missed[0]
        islands.append(place_island(len(islands), x, y, "infill"))

    # The rule itself on this layout: each register and each cell of the
    # register port and the settings against the farthest cell of its
    # nearest island, centre to centre
    rule_worst = max(reach_of(x, y, islands) for x, y in targets)

    plan = {
        "generated_by": "scripts/spare_plan.py",
        "layout": str(args.def_path),
        "band_um": [round(v, 2) for v in band],
        "lattice": {k: round(v, 3) if isinstance(v, float) else v for k, v in pitches.items()},
        "lattice_reach_um": round(lattice_worst, 1),
        "placed_reach_um": round(placed_worst, 1),
        "rule_targets": len(targets),
        "rule_worst_um": round(rule_worst, 1),
        "routed_segments": segments,
        "usage_max": {layer: round(float(share[layer].max()), 3) for layer in LAYERS},
        "gcells_full": int((worst >= full).sum()),
        "islands": islands,
    }
    Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
    Path(args.out).with_suffix(".tcl").write_text(tcl_plan(plan, config["prefix"]))

    # Usage map: white to red with usage, macros grey, islands blue
    scale = 2
    ny, nx = worst.shape
    image = np.zeros((ny * scale, nx * scale, 3), dtype=np.uint8)
    level = np.clip(worst / full, 0, 1)
    base = np.stack([np.full_like(level, 255), 255 * (1 - level), 255 * (1 - level)], axis=-1)
    base[worst >= full] = (0, 0, 0)
    image = np.kron(base, np.ones((scale, scale, 1))).astype(np.uint8)

    def box(x0, y0, x1, y1, colour, fill=True):
        c0, c1 = int(x0 / GCELL_UM * scale), int(x1 / GCELL_UM * scale)
        r0, r1 = int(y0 / GCELL_UM * scale), int(y1 / GCELL_UM * scale)
        if fill:
            image[r0:r1 + 1, c0:c1 + 1] = colour
        else:
            image[r0:r1 + 1, [c0, c1]] = colour
            image[[r0, r1], c0:c1 + 1] = colour

    for x, y in macros:
        box(x, y, x + MACRO_SIZE[0], y + MACRO_SIZE[1], (160, 160, 160), fill=False)
    for island in islands:
        x0, y0, x1, y1 = island["box_um"]
        box(x0 - 4, y0 - 4, x1 + 8, y1 + 8, (0, 0, 255))
    write_png(args.png, image[::-1].copy())

    shifted = sum(1 for i in islands if i["shift_um"] > 0 and i["source"] == "lattice")
    infill = sum(1 for i in islands if i["source"] == "infill")
    print(f"spare plan: {len(islands)} islands in {config['lattice_rows']} rows, pitch "
          f"{pitches['pitch_x_um']:.1f} x {pitches['pitch_y_um']:.1f} um, edge rows {pitches['edge_um']:.1f} um "
          f"inside the band; lattice reach {lattice_worst:.1f} um, after moves {placed_worst:.1f} um; "
          f"{shifted} moved (largest {max(i['shift_um'] for i in islands if i['source'] == 'lattice'):.1f} um); "
          f"{infill} infill islands; "
          f"{plan['gcells_full']} gcells at {full:.0%} or more of capacity; "
          f"{len(targets)} registers and port cells within {rule_worst:.1f} um of a whole island")
    return 0


if __name__ == "__main__":
    sys.exit(main())
