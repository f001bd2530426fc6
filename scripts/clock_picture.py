#!/usr/bin/env python3
# ==============================================================================
# clock_picture.py: the pixel clock's tree of two layouts side by side
# ==============================================================================
"""Draws the tree of the pixel clock of each routed layout given, side by
side: the macros light grey, a line from each leaf buffer of the tree to each
register or macro clock pin that it drives (its leaf cluster), grey, and every
tree buffer as a square whose colour gives its drive (1 blue, 2 green, 4
orange, 8 red, 16 purple) and every clock gate on the tree as a black square.
The counts by drive are printed for each layout. Leaves are tree buffers that
drive no other tree buffer."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_plan  # noqa: E402
from idle_groups import clock_tree  # noqa: E402
from spare_check import centre, read_def, read_lef  # noqa: E402

SCALE = 0.4  # pixels an um
GAP = 40  # pixels between the two pictures
MACRO = (225, 225, 225)
CLUSTER = (170, 170, 170)
GATE = (0, 0, 0)
DRIVE = {"1": (0, 80, 230), "2": (0, 160, 60), "4": (240, 140, 0), "8": (220, 0, 0), "16": (150, 0, 170)}


def line(image, start, end, colour):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    for t in np.linspace(0.0, 1.0, steps):
        x = int(round(start[0] + t * (end[0] - start[0])))
        y = int(round(start[1] + t * (end[1] - start[1])))
        if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
            image[y, x] = colour


def draw(def_path, lef, clock):
    layout = read_def(def_path)
    units = layout["units"]
    components = layout["components"]
    tree, sinks = clock_tree(layout, [clock])
    if not tree:
        raise ValueError(f"{def_path}: no tree on the port {clock}")
    xs = [c["x"] / units + lef[c["master"]]["size"][0] for c in components.values() if c["x"] is not None]
    ys = [c["y"] / units + lef[c["master"]]["size"][1] for c in components.values() if c["x"] is not None]
    image = np.full((int(max(ys) * SCALE) + 1, int(max(xs) * SCALE) + 1, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return x * SCALE, image.shape[0] - 1 - y * SCALE

    for component in components.values():
        width, height = lef[component["master"]]["size"]
        if height > 10 and component["x"] is not None:
            left, top = pixel(component["x"] / units, component["y"] / units + height)
            image[int(top):int(top + height * SCALE), int(left):int(left + width * SCALE)] = MACRO

    buffers = {cell: entry for cell, entry in tree.items() if entry["kind"] != "gate"}
    leaves = [cell for cell, entry in buffers.items()
              if not any(load in buffers for load, _ in sinks.get(entry["drives"], []))]
    for cell in leaves:
        start = pixel(*centre(components[cell], lef, units))
        for load, _ in sinks.get(buffers[cell]["drives"], []):
            if load not in tree:
                line(image, start, pixel(*centre(components[load], lef, units)), CLUSTER)
    drives = Counter()
    for cell, entry in tree.items():
        master = components[cell]["master"]
        if entry["kind"] == "gate":
            colour, half = GATE, 1
        else:
            drive = master.rsplit("_", 1)[1]
            if drive not in DRIVE:
                raise ValueError(f"{def_path}: tree cell {cell} of {master} has no colour")
            drives[drive] += 1
            colour, half = DRIVE[drive], 2
        px, py = pixel(*centre(components[cell], lef, units))
        image[max(0, int(py) - half):int(py) + half + 1, max(0, int(px) - half):int(px) + half + 1] = colour
    gates = sum(1 for entry in tree.values() if entry["kind"] == "gate")
    summary = ", ".join(f"{drives[d]} of drive {d}" for d in DRIVE if drives[d])
    return image, f"{def_path}: {len(buffers)} tree buffers ({summary}), {len(leaves)} leaves, {gates} clock gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", required=True, help="routed layout, left to right")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--clock", default="pclk", help="clock port")
    parser.add_argument("--png", required=True, help="picture to write")
    args = parser.parse_args()
    lef = read_lef(args.lef) | read_lef(args.macro_lef)
    images = []
    for def_path in args.defs:
        image, summary = draw(def_path, lef, args.clock)
        print(f"clock_picture: {summary}")
        images.append(image)
    height = max(image.shape[0] for image in images)
    width = sum(image.shape[1] for image in images) + GAP * (len(images) - 1)
    canvas = np.full((height, width, 3), 255, dtype=np.uint8)
    x = 0
    for image in images:
        canvas[height - image.shape[0]:, x:x + image.shape[1]] = image
        x += image.shape[1] + GAP
    spare_plan.write_png(args.png, canvas)
    print(f"clock_picture: {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
