#!/usr/bin/env python3
# ==============================================================================
# taps_picture.py: spare islands and the leaf clock nets that a fix would tap
# ==============================================================================
"""Draws a routed layout's spare islands with the tap that the tap table
(scripts/spare_taps.py) names for each: the ungated leaf nets of the pixel
clock as grey points, the macros light grey, each island as a box, blue when
its tap is a leaf net of the tree's own and orange when its spare clock gate
is on the tree, and a line from the island's centre to the nearest point of
its tap net. An island without a tap is drawn red."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_plan  # noqa: E402
import spare_taps  # noqa: E402

SCALE = 0.5  # pixels an um
GREY = (120, 120, 120)
MACRO = (225, 225, 225)
OWN_LEAF = (0, 60, 220)
GATE_ON_TREE = (240, 130, 0)
NO_TAP = (220, 0, 0)


def line(image, start, end, colour):
    """A straight line between two pixel points."""
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    for t in np.linspace(0.0, 1.0, steps):
        x = int(round(start[0] + t * (end[0] - start[0])))
        y = int(round(start[1] + t * (end[1] - start[1])))
        if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
            image[y, x] = colour


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--plan", required=True, help="plan.json of the spare islands")
    parser.add_argument("--taps", required=True, help="taps.json of scripts/spare_taps.py")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--png", required=True, help="picture to write")
    args = parser.parse_args()

    taps = json.loads(Path(args.taps).read_text())
    plan = json.loads(Path(args.plan).read_text())
    lef = spare_taps.read_lef(args.lef) | spare_taps.read_lef(args.macro_lef)
    layout = spare_taps.read_def(args.def_path)
    leaves = spare_taps.leaf_nets(layout, lef, spare_taps.pin_capacitances(spare_taps.LIBERTY), taps["clock"],
                                  taps["fanout"], spare_taps.WIRE_FF_PER_UM)
    units = layout["units"]
    x0, y0, x1, y1 = plan["core_um"]
    image = np.full((int((y1 + y0) * SCALE) + 1, int((x1 + x0) * SCALE) + 1, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return x * SCALE, image.shape[0] - 1 - y * SCALE

    for name, component in layout["components"].items():
        width, height = lef[component["master"]]["size"]
        if height > 10 and component["x"] is not None:
            left, top = pixel(component["x"] / units, component["y"] / units + height)
            image[int(top):int(top + height * SCALE), int(left):int(left + width * SCALE)] = MACRO
    for entry in leaves.values():
        for x, y in entry["points"]:
            px, py = pixel(x, y)
            image[max(0, int(py) - 1):int(py) + 1, max(0, int(px) - 1):int(px) + 1] = GREY

    islands = {island["name"]: island for island in plan["islands"]}
    net_of = {(cell, pin): net for net, entry in layout["nets"].items() for cell, pin in entry["pins"]}
    counts = {"own leaf": 0, "gate on the tree": 0, "none": 0}
    for entry in taps["islands"]:
        island = islands[entry["island"]]
        cx, cy = entry["centre_um"]
        tap = entry["tap"]
        gate = next(cell["name"] for cell in island["cells"] if cell["kind"] == "icg")
        if tap is None:
            colour, kind = NO_TAP, "none"
        elif net_of.get((gate, "CLK")) in leaves:
            colour, kind = GATE_ON_TREE, "gate on the tree"
        else:
            colour, kind = OWN_LEAF, "own leaf"
        counts[kind] += 1
        if tap is not None:
            points = leaves[next(net for net in leaves if net.replace("\\", "") == tap["net"])]["points"]
            nearest = points[int(np.argmin(np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy)))]
            line(image, pixel(cx, cy), pixel(*nearest), colour)
        bx0, by0, bx1, by1 = island["box_um"]
        left, top = pixel(bx0, by1)
        right, bottom = pixel(bx1, by0)
        image[int(top) - 2:int(bottom) + 3, int(left) - 2:int(right) + 3] = colour
    spare_plan.write_png(args.png, image)
    print(f"taps_picture: {len(taps['islands'])} islands, {counts['own leaf']} tapping a leaf of the tree's own, "
          f"{counts['gate on the tree']} with their clock gate on the tree, {counts['none']} without a tap; "
          f"{len(leaves)} ungated leaf nets; {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
