#!/usr/bin/env python3
# ==============================================================================
# chip_grid.py: supply feed points under the chip grid
# ==============================================================================
"""Feed points of the chip's TopMetal2 grid on the block's TopMetal1 straps.

'sources' writes them as the sign-off configuration's power sources. 'check'
rebuilds them from the final DEF, fails if the committed file differs, and
holds the worst static drop of each rail in the sign-off run's voltage files
to the block's share of the IR-drop limit.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Chip grid on TopMetal2, from the block's south edge (doc/plan.rst section 6)
GRID_WIDTH_UM = 2.2
GRID_PITCH_UM = 75.6
GRID_OFFSET_UM = 13.6
SUPPLY_V = 1.2
NETS = ("VDD", "VSS")


def def_straps(def_path, layer):
    """Die height and the upright straps of each supply net on one layer."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and block):
        raise ValueError(f"{def_path}: no units, die area or special nets")
    scale = float(units.group(1))
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    straps = {net: [] for net in NETS}
    for entry in block.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            x1 = x0 if x1 == "*" else x1
            if x0 != x1:
                continue
            straps[name.group(1)].append({
                "x": int(x0) / scale,
                "y0": min(int(y0), int(y1)) / scale,
                "y1": max(int(y0), int(y1)) / scale,
                "width": int(width) / scale,
            })
    for net in NETS:
        if not straps[net]:
            raise ValueError(f"{def_path}: no upright {layer} strap on {net}")
        straps[net].sort(key=lambda strap: strap["x"])
    return die_height, straps


def grid_lines(die_height, pitch, offset, width):
    """Centre lines of the chip's VDD and VSS straps across the block."""
    lines = {}
    for index, net in enumerate(NETS):
        first = offset + width / 2 + index * pitch / 2
        count = int((die_height - first) // pitch) + 1
        lines[net] = [round(first + step * pitch, 3) for step in range(count) if first + step * pitch < die_height]
    return lines


def feed_points(die_height, straps, pitch, offset, width, layer):
    lines = grid_lines(die_height, pitch, offset, width)
    points = {}
    for net in NETS:
        points[net] = [(layer, round(strap["x"], 3), y)
                       for strap in straps[net]
                       for y in lines[net]
                       if strap["y0"] <= y <= strap["y1"]]
    return points


def sources_toml(name, points, pitch, offset, width):
    lines = [
        "# " + "=" * 78,
        f"# {name}: chip-grid feed points, generated",
        "# " + "=" * 78,
        "",
        "# Written by scripts/chip_grid.py from the final DEF; do not edit. A TopMetal2",
        f"# grid of {width} um straps at a {pitch} um pitch, VDD from {offset} um and VSS half a",
        "# pitch above, feeds each TopMetal1 strap where the two cross.",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def worst_drop(voltage_csv, net):
    """Largest drop from the supply on one rail, in volts, and where."""
    worst = None
    with open(voltage_csv, newline="") as handle:
        rows = csv.DictReader(handle)
        if not rows.fieldnames or "Voltage" not in rows.fieldnames:
            raise ValueError(f"{voltage_csv}: no Voltage column")
        for row in rows:
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{voltage_csv}: no rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["sources", "check"])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--sources", type=Path, default=Path("signoff/spr.sources.toml"))
    parser.add_argument("--pitch", type=float, default=GRID_PITCH_UM, help="chip-grid pitch of each net, um")
    parser.add_argument("--offset", type=float, default=GRID_OFFSET_UM)
    parser.add_argument("--width", type=float, default=GRID_WIDTH_UM)
    parser.add_argument("--layer", default="TopMetal1", help="layer of the block's supply straps")
    parser.add_argument("--ir", type=Path, help="ir folder of the sign-off run")
    parser.add_argument("--share-pct", type=float, help="block's share of the IR-drop limit")
    args = parser.parse_args()

    try:
        die_height, straps = def_straps(args.def_path, args.layer)
    except (OSError, ValueError) as error:
        print(f"chip_grid: FAIL: {error}")
        return 1
    points = feed_points(die_height, straps, args.pitch, args.offset, args.width, args.layer)
    text = sources_toml(args.sources.name, points, args.pitch, args.offset, args.width)

    if args.action == "sources":
        args.sources.write_text(text)
        print(f"chip_grid: {args.sources}: " +
              ", ".join(f"{net} {len(points[net])} points on {len(straps[net])} straps" for net in NETS))
        return 0

    if args.ir is None or args.share_pct is None:
        print("chip_grid: FAIL: check needs --ir and --share-pct")
        return 1
    failed = False
    try:
        committed = args.sources.read_text()
    except OSError as error:
        print(f"chip_grid: FAIL: {error}")
        return 1
    if committed != text:
        print(f"chip_grid: FAIL: {args.sources} does not match the straps of {args.def_path}")
        failed = True
    for net in NETS:
        print(f"{net}: {len(straps[net])} straps, {len(points[net])} feed points")
    for net in NETS:
        try:
            drop, instance, x, y = worst_drop(args.ir / f"{net}.voltage.csv", net)
        except (OSError, ValueError, KeyError) as error:
            print(f"chip_grid: FAIL: {error}")
            return 1
        percent = 100.0 * drop / SUPPLY_V
        verdict = "ok" if percent <= args.share_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net} worst drop {1000 * drop:7.3f} mV {percent:6.3f}%  share {args.share_pct:.2f}%  "
              f"{verdict}  at {instance} ({x}, {y})")
    print("chip_grid: FAIL" if failed else "chip_grid: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
