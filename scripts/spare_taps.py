#!/usr/bin/env python3
# ==============================================================================
# spare_taps.py: leaf clock nets that a fix would tap
# ==============================================================================
"""Names, for each spare island of a routed layout, the leaf net of the pixel
clock that a fix would tap to clock its registers, with its free load.

A leaf net here is a net of the ungated part of the tree that drives
registers or clock gates directly. Gated leaves would tie a fix to another
register group's enable, and the macro taps are kept for the macros. The free
load is the smaller of the fanout left below the limit and the loads that the
driver's max capacitance still takes, each load a flip-flop's clock pin with
the wire to it. The chosen net is the nearest with a free load.

The plan's spare islands are made before the clock tree exists, so the taps
are named from the final layout into a file beside the plan."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_groups import clock_tree, tree_cell  # noqa: E402
from spare_check import read_def, read_lef, wire_points  # noqa: E402
from wire_classes import routed_length  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
CLOCK = "pclk"
REACH_UM = 200.0
FANOUT = 8
# Clock wire capacitance of the platform's RC settings, fF/um
WIRE_FF_PER_UM = 0.145
FLOP_CLOCK_PIN = "CLK"


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def pin_capacitances(path):
    """Input capacitance and max capacitance (fF) of each pin of each cell."""
    cells = {}
    cell = pin = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        opened = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        if opened and depth == 1:
            cell = cells.setdefault(opened[1], {})
        opened = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", line)
        if opened and cell is not None and depth == 2:
            pin = cell.setdefault(opened[1], {})
        value = re.match(r"\s*(capacitance|max_capacitance)\s*:\s*([\d.eE+-]+)\s*;", line)
        if value and pin is not None and depth == 3:
            pin[value[1]] = float(value[2]) * 1000.0
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


# ------------------------------------------------------------------------------
# Leaf nets
# ------------------------------------------------------------------------------
def leaf_nets(layout, lef, liberty, clock, fanout, wire_ff):
    """Ungated leaf nets of a clock with their driver, loads, free load and
    the points (um) where a tap can join them."""
    components = layout["components"]
    units = layout["units"]
    tree, sinks = clock_tree(layout, [clock])
    driver_of = {entry["drives"]: cell for cell, entry in tree.items() if entry["drives"] is not None}
    net_of = {(cell, pin): net for net, entry in layout["nets"].items() for cell, pin in entry["pins"]}

    ungated = set()
    pending = [net_of[("PIN", clock)]]
    while pending:
        net = pending.pop()
        if net in ungated:
            continue
        ungated.add(net)
        for cell, pin in sinks.get(net, []):
            pins = tree_cell(components[cell]["master"])
            if pins and pin == pins[0] and tree[cell]["kind"] != "gate" and tree[cell]["drives"]:
                pending.append(tree[cell]["drives"])

    flop_pin = liberty.get("sg13g2_sdfrbpq_1", {}).get(FLOP_CLOCK_PIN, {}).get("capacitance")
    if flop_pin is None:
        raise ValueError(f"no capacitance of sg13g2_sdfrbpq_1 {FLOP_CLOCK_PIN} in the Liberty")
    leaves = {}
    for net in ungated:
        driver = driver_of.get(net)
        loads = sinks.get(net, [])
        if driver is None or not loads:
            continue
        masters = [components[cell]["master"] for cell, _ in loads]
        if any(lef.get(master, {}).get("size", (0, 0))[1] > 10 for master in masters):
            continue
        if all(tree_cell(master) and tree[cell]["kind"] != "gate" for master, (cell, _) in zip(masters, loads)):
            continue
        master = components[driver]["master"]
        output = tree_cell(master)[1]
        limit = liberty.get(master, {}).get(output, {}).get("max_capacitance")
        if limit is None:
            raise ValueError(f"no max_capacitance of {master} {output} in the Liberty")
        pin_ff = sum(liberty.get(components[cell]["master"], {}).get(pin, {}).get("capacitance", 0.0)
                     for cell, pin in loads)
        wire_um = routed_length(layout["nets"][net]["routing"], units)
        points = [(x / units, y / units) for _, x, y in wire_points(layout["nets"][net]["routing"])]
        for cell in [driver] + [cell for cell, _ in loads]:
            width, height = lef[components[cell]["master"]]["size"]
            points.append((components[cell]["x"] / units + width / 2, components[cell]["y"] / units + height / 2))
        leaves[net] = {"driver": driver.replace("\\", ""), "master": master, "loads": len(loads),
                       "free_fanout": fanout - len(loads), "load_ff": round(pin_ff + wire_um * wire_ff, 2),
                       "max_ff": limit, "points": np.array(points)}
    for entry in leaves.values():
        entry["flop_ff"] = flop_pin
    return leaves


def island_centre(island):
    x0, y0, x1, y1 = island["box_um"]
    return (x0 + x1) / 2, (y0 + y1) / 2


def candidates_of(island, leaves, reach, wire_ff):
    """Leaf nets within reach of an island's centre, those with a free load
    first, nearest first."""
    x, y = island_centre(island)
    candidates = []
    for net, entry in leaves.items():
        distance = float(np.min(np.abs(entry["points"][:, 0] - x) + np.abs(entry["points"][:, 1] - y)))
        if distance > reach:
            continue
        per_load = entry["flop_ff"] + distance * wire_ff
        by_capacitance = max(0, math.floor((entry["max_ff"] - entry["load_ff"]) / per_load))
        candidates.append({"net": net.replace("\\", ""), "driver": entry["driver"], "master": entry["master"],
                           "loads": entry["loads"], "free": min(entry["free_fanout"], by_capacitance),
                           "free_by_fanout": entry["free_fanout"], "free_by_capacitance": by_capacitance,
                           "distance_um": round(distance, 1)})
    return sorted(candidates, key=lambda candidate: (candidate["free"] == 0, candidate["distance_um"],
                                                     -candidate["free"], candidate["net"]))


def island_taps(plan, leaves, reach, wire_ff):
    """For each island, its count of leaf nets within reach and the chosen tap."""
    taps = []
    for island in plan["islands"]:
        candidates = candidates_of(island, leaves, reach, wire_ff)
        usable = [candidate for candidate in candidates if candidate["free"] > 0]
        x, y = island_centre(island)
        taps.append({"island": island["name"], "centre_um": [round(x, 2), round(y, 2)],
                     "leaves_in_reach": len(candidates), "with_free_load": len(usable),
                     "tap": usable[0] if usable else None})
    return taps


def load_inputs(def_path, lef_paths, liberty_path, clock, fanout, wire_ff):
    lef = {}
    for path in lef_paths:
        lef |= read_lef(path)
    layout = read_def(def_path)
    return leaf_nets(layout, lef, pin_capacitances(liberty_path), clock, fanout, wire_ff)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--plan", required=True, type=Path, help="plan.json of scripts/spare_plan_140.py")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--liberty", type=Path, default=LIBERTY, help="cell Liberty (default: the slow corner)")
    parser.add_argument("--clock", default=CLOCK)
    parser.add_argument("--reach", type=float, default=REACH_UM, help="distance from the island's centre, um")
    parser.add_argument("--fanout", type=int, default=FANOUT, help="fanout limit of a clock net")
    parser.add_argument("--wire-ff-per-um", type=float, default=WIRE_FF_PER_UM)
    parser.add_argument("--release", required=True, help="release that the taps are named for")
    parser.add_argument("--out", required=True, type=Path, help="taps.json")
    args = parser.parse_args()

    try:
        plan = json.loads(args.plan.read_text())
        leaves = load_inputs(args.def_path, [args.lef, args.macro_lef], args.liberty, args.clock, args.fanout,
                             args.wire_ff_per_um)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare_taps: FAIL: {error}")
        return 1
    taps = island_taps(plan, leaves, args.reach, args.wire_ff_per_um)
    free = sum(entry["free_fanout"] > 0 for entry in leaves.values())
    result = {"generated_by": "scripts/spare_taps.py", "release": args.release, "layout": str(args.def_path),
              "plan": str(args.plan), "clock": args.clock, "reach_um": args.reach, "fanout": args.fanout,
              "leaf_nets": len(leaves), "leaf_nets_with_free_fanout": free, "islands": taps}
    args.out.write_text(json.dumps(result, indent=1) + "\n")

    print(f"spare taps {args.release}: {len(leaves)} ungated leaf nets of {args.clock}, {free} below the fanout of "
          f"{args.fanout}; {len(taps)} islands, {sum(tap['tap'] is None for tap in taps)} without a leaf net "
          f"with a free load within {args.reach:g} um")
    print(f"{'island':9} {'in reach':>8} {'free':>5}  {'net':28} {'cell':>14} {'loads':>5} {'free':>4} "
          f"{'by cap':>6} {'um':>6}")
    for tap in taps:
        chosen = tap["tap"]
        if chosen is None:
            print(f"{tap['island']:9} {tap['leaves_in_reach']:8d} {tap['with_free_load']:5d}  none")
            continue
        print(f"{tap['island']:9} {tap['leaves_in_reach']:8d} {tap['with_free_load']:5d}  {chosen['net']:28} "
              f"{chosen['master'][7:]:>14} {chosen['loads']:5d} {chosen['free']:4d} "
              f"{chosen['free_by_capacitance']:6d} {chosen['distance_um']:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
