#!/usr/bin/env python3
# ==============================================================================
# mask_faults.py: GDS copy with one base or routing change
# ==============================================================================

import sys

import klayout.db as db

FLOP = "sg13g2_sdfrbpq_1"
SITE_NM = 480

mode, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

if mode == "shift":
    # The flip-flop nearest the die's origin moves one site east, which
    # changes every base layer that the cell draws.
    flops = [instance for instance in top.each_inst() if instance.cell.name == FLOP]
    if not flops:
        sys.exit(f"no instance of {FLOP} in {source}")
    flop = min(flops, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    before = str(flop.trans)
    flop.transform(db.Trans(SITE_NM, 0))
    print(f"mask_faults: {FLOP} at {before} moved to {flop.trans}")
elif mode == "wire":
    # A Metal2 wire and a Via1 cut in free space north of the die: routing
    # layers alone, which the check must pass.
    box = top.bbox()
    metal2 = layout.layer(10, 0)
    via1 = layout.layer(19, 0)
    x = box.left + 10000
    y = box.top + 5000
    top.shapes(metal2).insert(db.Box(x, y, x + 20000, y + 300))
    top.shapes(via1).insert(db.Box(x, y + 20, x + 190, y + 210))
    print(f"mask_faults: one Metal2 wire and one Via1 cut added at ({x}, {y}) nm")
else:
    sys.exit(f"unknown mode {mode}, expected shift or wire")

layout.write(target)
