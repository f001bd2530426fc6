#!/usr/bin/env python3
# ==============================================================================
# utilisation.py: core utilisation of a placed DEF
# ==============================================================================
"""Cell and macro area over the core area of a DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DEFAULT_LEF = [
    KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
]
# Filler and decap cells hold no logic and are left out, as sign-off does
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")


class DefError(Exception):
    pass


def read_lef(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size[1]) * float(size[2]), kind[1] if kind else "CORE")
    if not sizes:
        raise DefError("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if units is None:
        raise DefError(f"{path}: no UNITS line")
    scale = float(units[1])

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise DefError(f"{path}: no rows")
    # The core is the bounding box of the rows, as the floorplan draws it
    site = re.search(r"^ROW\s+\S+\s+(\S+)", text, re.M)[1]
    site_height = site_size(site)
    left = min(int(row[0]) for row in rows)
    bottom = min(int(row[1]) for row in rows)
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    top = max(int(row[1]) for row in rows) + site_height * scale
    core_um2 = (right - left) * (top - bottom) / scale ** 2

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise DefError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section[2], re.M)
    if len(components) != int(section[1]):
        raise DefError(f"{path}: {len(components)} components read of {section[1]}")

    cell_um2 = macro_um2 = 0.0
    unplaced = 0
    macros = 0
    for name, master, rest in components:
        if master not in sizes:
            raise DefError(f"{path}: no LEF size for {master} ({name})")
        if PHYSICAL.match(master):
            continue
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", rest):
            unplaced += 1
        area, kind = sizes[master]
        if kind == "BLOCK":
            macro_um2 += area
            macros += 1
        else:
            cell_um2 += area
    return core_um2, cell_um2, macro_um2, macros, len(components), unplaced


def site_size(site):
    for path in [KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef", KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]:
        if path.is_file():
            match = re.search(r"^SITE\s+%s\b.*?\bSIZE\s+[\d.]+\s+BY\s+([\d.]+)" % re.escape(site),
                              path.read_text(), re.S | re.M)
            if match:
                return float(match[1])
    raise DefError(f"no size for site {site}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", action="append", type=Path, help="default: the kit's cells and both SRAMs")
    parser.add_argument("--expect", type=float, help="planned utilisation in percent")
    parser.add_argument("--placed", action="store_true", help="fail if any cell is unplaced")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of --expect")
    parser.add_argument("--max", type=float, help="ceiling in percent")
    args = parser.parse_args()

    try:
        sizes = read_lef(args.lef or DEFAULT_LEF)
        core, cells, macros, macro_count, components, unplaced = read_def(args.def_file, sizes)
    except (DefError, OSError) as error:
        print(f"utilisation: FAIL: {error}")
        return 1
    percent = 100.0 * (cells + macros) / core
    print(f"core_area_um2       {core:12.1f}")
    print(f"cell_area_um2       {cells:12.1f}")
    print(f"macro_area_um2      {macros:12.1f}  ({macro_count} macros)")
    print(f"unplaced_cells      {unplaced:12d}")
    print(f"utilisation_pct     {percent:12.1f}")
    if args.placed and unplaced:
        print(f"utilisation: FAIL: {unplaced} cells are not placed")
        return 1
    if args.expect is not None and abs(percent - args.expect) > args.tolerance:
        print(f"utilisation: FAIL: {percent:.1f}% is more than {args.tolerance:g} points from {args.expect:g}%")
        return 1
    if args.max is not None and percent > args.max:
        print(f"utilisation: FAIL: {percent:.1f}% is over the ceiling of {args.max:g}%")
        return 1
    print("utilisation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
