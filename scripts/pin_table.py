#!/usr/bin/env python3
# ==============================================================================
# pin_table.py: signal pin places of a DEF as place_pin commands
# ==============================================================================
"""Writes the place, layer and shape of every signal pin of a routed DEF as
place_pin commands, so that another layout of the block keeps its pins."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        sys.exit(f"pin_table: {args.def_file} has no PINS section")

    lines = []
    count = 0
    for match in PIN.finditer(section.group(2)):
        name, body = match.group(1), match.group(2)
        if "+ SPECIAL" in body:
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if len(shapes) != 1 or place is None or place.group(3) != "N":
            sys.exit(f"pin_table: pin {name} is not one shape placed in orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        if x0 != -x1 or y0 != -y1:
            sys.exit(f"pin_table: pin {name} is not centred on its place")
        x, y = int(place.group(1)), int(place.group(2))
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x / units:.3f} {y / units:.3f}}} "
                     f"-pin_size {{{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}}}")
        count += 1
    if count == 0:
        sys.exit(f"pin_table: no signal pins in {args.def_file}")

    header = [
        "# " + "=" * 78,
        f"# {args.out.name}: signal pins of {args.source}",
        "# " + "=" * 78,
        "",
        f"# Written by scripts/pin_table.py from the final DEF of {args.source}; do not edit.",
        "",
    ]
    args.out.write_text("\n".join(header + sorted(lines)) + "\n")
    print(f"pin_table: {count} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
