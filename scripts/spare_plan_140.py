#!/usr/bin/env python3
# ==============================================================================
# spare_plan_140.py: spare islands of releases 2.0 to 4.0 on the placed layout
# ==============================================================================
"""Island places for the spare cells of releases 2.0 to 4.0 (doc/plan.rst
sections 13.7, 14.8 and 15.9).

Every register, every cell of the register port and the settings, and every
port buffer must have a spare of each kind within reach in two islands or
more, so that a fix may use up its nearest island. Islands are chosen from a
grid of windows over the placed layout, greedily by how much of that need
they meet, and then packed into the free sites of the rows. Windows that
would push the local cell density over the limit, lie in a macro halo, or
crowd the core edge or a pin are refused.

Writes the plan (JSON and Tcl) and a picture of the islands over the die.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_check  # noqa: E402
import spare_plan  # noqa: E402

ROW_HEIGHT_UM = 3.78
SITE_UM = 0.48
REGISTER = re.compile(r"sg13g2_sdfrbpq_")
PORT_CELL = re.compile(r"u_(regport|settings)\.")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$")


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_layout(path):
    """Rows, pins, die and components of a placed DEF (um)."""
    text = Path(path).read_text()
    layout = spare_check.read_def(path)
    units = layout["units"]
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                              text, re.M).groups()]
    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x), int(y), int(x) + int(count) * int(step), orient))
    if not rows:
        raise ValueError(f"{path}: no rows")
    pins = []
    for entry in spare_check.entries(text, "PINS", path):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            raise ValueError(f"{path}: pin without a place: {entry[:60]}")
        pins.append((int(placed[1]) / units, int(placed[2]) / units))
    return layout, die, rows, pins


def targets_of(layout, lef, port_buffer, prefix):
    """Registers, register-port and settings cells, and port buffers, by centre."""
    units = layout["units"]
    port_nets = {net for net, entry in layout["nets"].items() if any(cell == "PIN" for cell, _pin in entry["pins"])}
    buffered = set()
    for net in port_nets:
        for cell, _pin in layout["nets"][net]["pins"]:
            component = layout["components"].get(cell)
            if component and component["master"] == port_buffer and PORT_BUFFER_NAME.match(cell):
                buffered.add(cell)
    targets = []
    counts = {"register": 0, "port logic": 0, "port buffer": 0}
    for name, component in layout["components"].items():
        plain = name.replace("\\", "")
        if plain.startswith(prefix):
            raise ValueError(f"{plain} exists in the start layout")
        if REGISTER.match(component["master"]):
            group = "register"
        elif PORT_CELL.match(plain):
            group = "port logic"
        elif name in buffered:
            group = "port buffer"
        else:
            continue
        if component["x"] is None:
            raise ValueError(f"{plain} is not placed")
        counts[group] += 1
        targets.append((plain, spare_check.centre(component, lef, units)))
    return targets, counts, sorted(buffered)


def free_runs(layout, lef, rows, halos):
    """Free site spans of each row in database units, halos taken out."""
    units = layout["units"]
    height = round(ROW_HEIGHT_UM * units)
    runs = {}
    for x0, y, x1, _orient in rows:
        runs.setdefault(y, []).append([x0, x1])
    blocked = {}
    for component in layout["components"].values():
        if component["x"] is None:
            continue
        width, tall = lef[component["master"]]["size"]
        if component["orient"] in spare_check.SIDEWAYS:
            width, tall = tall, width
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(width * units), y0 + round(tall * units)
        for y in runs:
            if y < y1 and y + height > y0:
                blocked.setdefault(y, []).append((x0, x1))
    for hx0, hy0, hx1, hy1 in halos:
        for y in runs:
            if y < round(hy1 * units) and y + height > round(hy0 * units):
                blocked.setdefault(y, []).append((round(hx0 * units), round(hx1 * units)))
    for y, spans in runs.items():
        for b0, b1 in sorted(blocked.get(y, [])):
            kept = []
            for a, b in spans:
                if b1 <= a or b0 >= b:
                    kept.append([a, b])
                    continue
                if a < b0:
                    kept.append([a, b0])
                if b1 < b:
                    kept.append([b1, b])
            spans[:] = kept
    return runs


class FreeSites:
    """Free sites of the rows as a bitmap, for the share of a box that is free."""

    def __init__(self, runs, units):
        self.units = units
        self.site = round(SITE_UM * units)
        self.origin = min(a for spans in runs.values() for a, _b in spans)
        self.height = round(ROW_HEIGHT_UM * units)
        self.ys = np.array(sorted(runs))
        end = max(b for spans in runs.values() for _a, b in spans)
        self.free = np.zeros((len(self.ys), (end - self.origin) // self.site + 1), dtype=np.int32)
        for row, y in enumerate(self.ys):
            for a, b in runs[int(y)]:
                self.free[row, (a - self.origin) // self.site:(b - self.origin) // self.site] = 1
        self.sums = np.concatenate([np.zeros((len(self.ys), 1), dtype=np.int32), self.free.cumsum(axis=1)], axis=1)

    def take(self, y, x0, x1):
        row = int(np.searchsorted(self.ys, y))
        self.free[row, (x0 - self.origin) // self.site:(x1 - self.origin) // self.site] = 0
        self.sums[row, 1:] = self.free[row].cumsum()

    def share(self, x0, y0, x1, y1):
        """Free share of the row length inside a box (um), and that length."""
        rows = (self.ys >= round(y0 * self.units)) & (self.ys + self.height <= round(y1 * self.units))
        lo = min(max(0, round((x0 * self.units - self.origin) / self.site)), self.free.shape[1])
        hi = min(max(0, round((x1 * self.units - self.origin) / self.site)), self.free.shape[1])
        sites = int(rows.sum()) * (hi - lo)
        if sites == 0:
            return 0.0, 0.0
        free = int((self.sums[rows, hi] - self.sums[rows, lo]).sum())
        return free / sites, sites * SITE_UM


# ------------------------------------------------------------------------------
# Island contents and ties
# ------------------------------------------------------------------------------
def island_cells(config, lef):
    """Cells of one island, widest first: (kind, master, number, width, tied inputs)."""
    cells = []
    tied = 0
    flop_master = next(entry["master"] for entry in config["mix"] if entry["kind"] == "flop")
    for entry in config["mix"]:
        if entry["master"] not in lef:
            raise ValueError(f"no cell {entry['master']} in the LEF")
        inputs = lef[entry["master"]]["inputs"]
        if entry["master"] == flop_master:
            missing = set(config["flop_pins"]) - set(inputs)
            if missing:
                raise ValueError(f"{flop_master} has no pin {sorted(missing)[0]}")
            inputs = [pin for pin in inputs if pin not in config["flop_pins"]]
        for number in range(entry["count"]):
            cells.append((entry["kind"], entry["master"], number, lef[entry["master"]]["size"][0], inputs))
            tied += len(inputs)
    for kind, master, count in (("tielo", config["tie_low"], math.ceil(tied / config["tie_max_loads"])),
                                ("tiehi", config["tie_high"], config["tie_high_count"])):
        if master not in lef:
            raise ValueError(f"no cell {master} in the LEF")
        for number in range(count):
            cells.append((kind, master, number, lef[master]["size"][0], []))
    return sorted(cells, key=lambda c: (-c[3], c[0], c[2]))


def ties_of(name, members, cells, config):
    """Tie-low nets over the tied inputs in order of place, and the tie-high net
    over the flip-flops' resets."""
    tied_pins = {(kind, number): inputs for kind, _master, number, _width, inputs in cells}
    inputs = []
    for member in sorted(members, key=lambda m: (m["x"], m["y"])):
        if member["kind"] in ("tielo", "tiehi"):
            continue
        inputs += [(member["name"], pin) for pin in tied_pins[(member["kind"], member["number"])]]
    lows = sorted((m for m in members if m["kind"] == "tielo"), key=lambda m: (m["x"], m["y"]))
    size = config["tie_max_loads"]
    ties = []
    for number, tie in enumerate(lows):
        loads = inputs[number * size:(number + 1) * size]
        ties.append({"cell": tie["name"], "net": f"{name}_lo{number}", "pin": "L_LO",
                     "loads": [list(load) for load in loads]})
    if sum(len(t["loads"]) for t in ties) != len(inputs):
        raise ValueError(f"{name}: {len(inputs)} inputs for {len(lows)} tie cells")
    high = next(m for m in members if m["kind"] == "tiehi")
    resets = [[m["name"], pin] for m in members if m["kind"] == "flop"
              for pin, role in config["flop_pins"].items() if role == "tie_high"]
    if len(resets) > size:
        raise ValueError(f"{name}: {len(resets)} resets on one tie-high cell")
    ties.append({"cell": high["name"], "net": f"{name}_hi0", "pin": "L_HI", "loads": resets})
    return ties


def tcl_plan(islands, prefix, config, release):
    lines = [f"# Generated by scripts/spare_plan_140.py: spare islands of release {release}",
             f"set spare_prefix {prefix}",
             "set spare_flop_pins {" + " ".join(f"{pin} {role}" for pin, role in config["flop_pins"].items()) + "}"]
    # Release 4.0: islands with no ungated pixel-clock sink this near their
    # clock gate get it on the clock net (flow/spares_place.tcl). The 2.0 and
    # 3.0 plans have no such line.
    if "gate_clock_reach_um" in config:
        lines.append(f"set spare_gate_clock_reach {float(config['gate_clock_reach_um']):g}")
    lines.append("set spare_islands {")
    for island in islands:
        lines.append(f"  {{name {island['name']} cells {{")
        for cell in island["cells"]:
            lines.append(f"    {{name {cell['name']} master {cell['master']} kind {cell['kind']} "
                         f"x {cell['x']} y {cell['y']} orient {cell['orient']}}}")
        lines.append("  } ties {")
        for tie in island["ties"]:
            loads = " ".join(f"{{{cell} {pin}}}" for cell, pin in tie["loads"])
            lines.append(f"    {{cell {tie['cell']} pin {tie['pin']} net {tie['net']} loads {{{loads}}}}}")
        lines.append("  }}")
    lines.append("}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
def kind_places(islands, config, widths, units):
    """For each kind, the centres of its cells (um) and the index of their island."""
    places = {entry["kind"]: ([], []) for entry in config["mix"]}
    for index, island in enumerate(islands):
        for cell in island["cells"]:
            if cell["kind"] in places:
                places[cell["kind"]][0].append(((cell["x"] + widths[cell["master"]] / 2) / units,
                                                cell["y"] / units + ROW_HEIGHT_UM / 2))
                places[cell["kind"]][1].append(index)
    return {kind: (np.array(points), np.array(owners)) for kind, (points, owners) in places.items()}


def island_reach(points, places, count, need):
    """Per kind, the distance from each point to the nearest spare of that kind
    in its need-th nearest island."""
    result = {}
    for kind, (centres, owners) in places.items():
        distance = np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])
        per_island = np.full((len(points), count), np.inf)
        np.minimum.at(per_island.T, owners, distance.T)
        result[kind] = np.sort(per_island, axis=1)[:, need - 1]
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout, before the clock tree")
    parser.add_argument("--config", required=True, help="flow/spares_140.json")
    parser.add_argument("--lef", required=True, help="standard-cell LEF that the flow reads")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--out", required=True, help="plan (JSON); the Tcl plan is written beside it")
    parser.add_argument("--png", required=True, help="picture of the islands")
    # Releases 2.0 and 3.0 were planned without this option, so their plans
    # keep the 2.0 header and log lines.
    parser.add_argument("--release", default="2.0", help="release that the plan is made for (default 2.0)")
    args = parser.parse_args()

    config = json.loads(Path(args.config).read_text())
    lef = spare_check.read_lef(args.lef) | spare_check.read_lef(args.macro_lef)
    layout, die, rows, pins = read_layout(args.def_path)
    units = layout["units"]
    prefix = config["prefix"]
    reach = config["reach_um"]
    need = config["islands_in_reach"]

    targets, counts, buffers = targets_of(layout, lef, config["port_buffer"], prefix)
    if not targets or not counts["port buffer"]:
        raise ValueError(f"targets: {counts}")
    points = np.array([point for _name, point in targets])

    # Core, macro halos and free sites
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[1] for r in rows) / units + ROW_HEIGHT_UM)
    halo = config["halo_um"]
    halos = []
    for component in layout["components"].values():
        if lef.get(component["master"], {}).get("size", (0, 0))[1] > ROW_HEIGHT_UM and component["x"] is not None:
            width, height = lef[component["master"]]["size"]
            if component["orient"] in spare_check.SIDEWAYS:
                width, height = height, width
            x, y = component["x"] / units, component["y"] / units
            halos.append((x - halo, y - halo, x + width + halo, y + height + halo))
    if len(halos) != 6:
        raise ValueError(f"{len(halos)} macros found, expected 6")
    runs = free_runs(layout, lef, rows, halos)
    free_map = FreeSites(runs, units)

    # On a dense layout an island is packed over the standard cells, which the
    # spare stage's legalisation then moves aside. The window's density still
    # counts every cell, so the room is made only where it exists around it.
    pack_runs = runs
    if config.get("make_room", False):
        macros_only = dict(layout, components={name: component for name, component in layout["components"].items()
                                               if lef[component["master"]]["size"][1] > ROW_HEIGHT_UM})
        pack_runs = free_runs(macros_only, lef, rows, halos)

    cells = island_cells(config, lef)
    island_width = sum(cell[3] for cell in cells)
    win_w, win_h = config["window_um"]
    keep_edge = config["edge_keepout_um"]
    keep_pin = config["pin_keepout_um"]
    # The density is judged over the room that legalisation spreads an island
    # into, which is the window itself unless the islands make room.
    room_w, room_h = config.get("room_um", config["window_um"])

    def refused(cx, cy):
        """Why a window centred at (cx, cy) may hold no island; empty if it may."""
        x0, y0, x1, y1 = cx - win_w / 2, cy - win_h / 2, cx + win_w / 2, cy + win_h / 2
        if x0 < core[0] + keep_edge or x1 > core[2] - keep_edge or y0 < core[1] + keep_edge \
                or y1 > core[3] - keep_edge:
            return "edge"
        for hx0, hy0, hx1, hy1 in halos:
            if x1 > hx0 and x0 < hx1 and y1 > hy0 and y0 < hy1:
                return "halo"
        for px, py in pins:
            if x0 - keep_pin < px < x1 + keep_pin and y0 - keep_pin < py < y1 + keep_pin:
                return "pin"
        free, length = free_map.share(cx - room_w / 2, cy - room_h / 2, cx + room_w / 2, cy + room_h / 2)
        if length == 0 or 1.0 - free + island_width / length > config["density_max"]:
            return "dense"
        return ""

    # --------------------------------------------------------------------------
    # Candidate windows and the greedy choice
    # --------------------------------------------------------------------------
    step = config["grid_um"]
    sites = []
    for cx in np.arange(core[0] + keep_edge + win_w / 2, core[2] - keep_edge - win_w / 2 + 1e-6, step):
        for cy in np.arange(core[1] + keep_edge + win_h / 2, core[3] - keep_edge - win_h / 2 + 1e-6, step):
            if not refused(cx, cy):
                sites.append((float(cx), float(cy)))
    sites = np.array(sites)
    plan_reach = config["plan_reach_um"]
    covers = (np.abs(points[:, None, 0] - sites[None, :, 0]) + np.abs(points[:, None, 1] - sites[None, :, 1])
              <= plan_reach)
    orphans = int((covers.sum(axis=1) < need).sum())
    if orphans:
        raise ValueError(f"{orphans} targets have fewer than {need} candidate windows within {plan_reach} um")

    # Islands keep a spacing, so that the two in reach of a target stand apart
    # and the free area around each is not taken twice.
    spacing = config["island_spacing_um"]
    open_site = np.ones(len(sites), dtype=bool)
    missing = np.full(len(points), need)
    chosen = []
    closer = 0
    while missing.max() > 0:
        gain = np.where(open_site, covers[missing > 0].sum(axis=0), -1)
        best = int(gain.argmax())
        if gain[best] <= 0:
            # Where the spacing leaves a target short, the window nearest to
            # the others that still serves it is taken.
            taken = np.zeros(len(sites), dtype=bool)
            taken[chosen] = True
            gain = np.where(taken, -1, covers[missing > 0].sum(axis=0))
            best = int(gain.argmax())
            if gain[best] <= 0:
                raise ValueError(f"{int((missing > 0).sum())} targets are short of islands")
            closer += 1
        chosen.append(best)
        missing = np.maximum(0, missing - covers[:, best])
        open_site &= np.abs(sites[:, 0] - sites[best, 0]) + np.abs(sites[:, 1] - sites[best, 1]) >= spacing

    # Windows that no target needs any more go, the least useful first.
    for site in sorted(chosen, key=lambda s: covers[:, s].sum()):
        rest = [s for s in chosen if s != site]
        if covers[:, rest].sum(axis=1).min() >= need:
            chosen = rest
    greedy_count = len(chosen)

    # --------------------------------------------------------------------------
    # Packing
    # --------------------------------------------------------------------------
    widths = {master: round(entry["size"][0] * units) for master, entry in lef.items()}
    row_orient = {y: orient for _x0, y, _x1, orient in rows}
    search = config["search_um"]
    offsets = sorted(((dx * step / 4, dy * step / 4) for dx in range(-int(4 * search / step), int(4 * search / step) + 1)
                      for dy in range(-int(4 * search / step), int(4 * search / step) + 1)
                      if abs(dx) + abs(dy) <= 4 * search / step),
                     key=lambda d: (abs(d[0]) + abs(d[1]), d[1], d[0]))
    pack_cells = [(kind, master, number, width, inputs) for kind, master, number, width, inputs in cells]

    def place_island(index, aim_x, aim_y, source):
        name = f"{prefix}{index:02d}"
        for dx, dy in offsets:
            cx, cy = aim_x + dx, aim_y + dy
            if refused(cx, cy):
                continue
            placed = spare_plan.pack(cx, cy, win_w / 2, win_h / 2, pack_cells, pack_runs, units)
            if placed is not None:
                break
        else:
            raise ValueError(f"no window within {search} um of {source} point {index} ({aim_x:.1f}, {aim_y:.1f})")
        for cell in placed:
            spare_plan.take(pack_runs, cell["y"], cell["x"], cell["x"] + cell["width"])
            free_map.take(cell["y"], cell["x"], cell["x"] + cell["width"])
        members = [{"name": f"{name}_{kind}{number}", "master": master, "kind": kind, "number": number,
                    "x": cell["x"], "y": cell["y"], "orient": row_orient[cell["y"]]}
                   for cell, (kind, master, number, _width, _inputs) in zip(placed, pack_cells)]
        ties = ties_of(name, members, cells, config)
        for member in members:
            del member["number"]
        xs = [m["x"] / units for m in members]
        ys = [m["y"] / units for m in members]
        return {"name": name, "source": source, "x_um": round(cx, 2), "y_um": round(cy, 2),
                "aim_um": [round(aim_x, 2), round(aim_y, 2)], "shift_um": round(abs(dx) + abs(dy), 2),
                "box_um": [round(min(xs), 2), round(min(ys), 2), round(max(xs), 2), round(max(ys) + ROW_HEIGHT_UM, 2)],
                "cells": members, "ties": ties}

    order = sorted(chosen, key=lambda s: (round(sites[s][1], 1), sites[s][0]))
    islands = [place_island(index, *sites[site], "grid") for index, site in enumerate(order)]

    # Where packing moved an island, a target may fall short; an infill island
    # goes to the farthest one until none is left.
    for round_number in range(config["max_infill"] + 1):
        second = island_reach(points, kind_places(islands, config, widths, units), len(islands), need)
        worst = np.max(np.stack(list(second.values())), axis=0)
        if worst.max() <= reach:
            break
        if round_number == config["max_infill"]:
            raise ValueError(f"{int((worst > reach).sum())} targets stay beyond {reach} um after "
                             f"{config['max_infill']} infill islands")
        x, y = points[int(worst.argmax())]
        islands.append(place_island(len(islands), x, y, "infill"))

    # --------------------------------------------------------------------------
    # Figures and files
    # --------------------------------------------------------------------------
    places = kind_places(islands, config, widths, units)
    second = island_reach(points, places, len(islands), need)
    first = island_reach(points, places, len(islands), 1)
    # Targets that have exactly the required number of islands in reach for a
    # kind, counted for each of those islands
    for island in islands:
        island["critical_targets"] = {}
    for kind, (centres, owners) in places.items():
        distance = (np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])
                    <= reach)
        within = np.zeros((len(points), len(islands)), dtype=bool)
        np.logical_or.at(within.T, owners, distance.T)
        tight = within.sum(axis=1) == need
        for index, island in enumerate(islands):
            island["critical_targets"][kind] = int((tight & within[:, index]).sum())

    spare_count = sum(1 for island in islands for cell in island["cells"] if cell["kind"] not in ("tielo", "tiehi"))
    cell_count = sum(len(island["cells"]) for island in islands)
    area = sum(lef[cell["master"]]["size"][0] * lef[cell["master"]]["size"][1]
               for island in islands for cell in island["cells"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = {
        "generated_by": "scripts/spare_plan_140.py",
        "layout": str(args.def_path),
        "core_um": [round(v, 2) for v in core],
        "targets": counts,
        "port_buffers": buffers,
        "candidate_windows": len(sites),
        "greedy_islands": greedy_count,
        "closer_islands": closer,
        "infill_islands": sum(1 for island in islands if island["source"] == "infill"),
        "cells": cell_count,
        "spares": spare_count,
        "area_um2": round(area, 1),
        "core_share_pct": round(100 * area / core_area, 3),
        "nearest_um": {kind: round(float(values.max()), 1) for kind, values in first.items()},
        "second_island_um": {kind: round(float(values.max()), 1) for kind, values in second.items()},
        "islands": islands,
    }
    Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
    Path(args.out).with_suffix(".tcl").write_text(tcl_plan(islands, prefix, config, args.release))

    # Picture: macros grey, targets black, islands blue
    scale = 0.5
    image = np.full((int(die[3] * scale) + 1, int(die[2] * scale) + 1, 3), 255, dtype=np.uint8)
    for hx0, hy0, hx1, hy1 in halos:
        image[int((hy0 + halo) * scale):int((hy1 - halo) * scale), int((hx0 + halo) * scale):int((hx1 - halo) * scale)] = 200
    for x, y in points:
        image[int(y * scale), int(x * scale)] = (0, 0, 0)
    for island in islands:
        x0, y0, x1, y1 = island["box_um"]
        image[int(y0 * scale) - 2:int(y1 * scale) + 3, int(x0 * scale) - 2:int(x1 * scale) + 3] = (0, 0, 255)
    spare_plan.write_png(args.png, image[::-1].copy())

    print(f"spare plan {args.release}: {len(islands)} islands ({greedy_count} from {len(sites)} windows, "
          f"{closer} closer than the spacing, "
          f"{plan['infill_islands']} infill), {cell_count} cells ({spare_count} spares), {area:.0f} um2, "
          f"{plan['core_share_pct']:.2f}% of the core; {len(targets)} targets ({counts['register']} registers, "
          f"{counts['port logic']} port-logic cells, {counts['port buffer']} port buffers)")
    for kind in second:
        print(f"spare plan {args.release}: {kind:5} nearest island {plan['nearest_um'][kind]:6.1f} um, "
              f"second island {plan['second_island_um'][kind]:6.1f} um at worst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
