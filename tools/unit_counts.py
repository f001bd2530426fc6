# ==============================================================================
# unit_counts.py: cell count and area by module
# ==============================================================================
"""Count the cells of a hierarchical gatesyn netlist by module.

Variants that gatesyn writes for one RTL module (name$1, name__hash) are
added to their module. Every row holds the module's own cells over all its
instances, so the rows add up to the whole design.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([\w$\\]+)\s*\((.*?)^\s*endmodule", re.M | re.S)
CELL_AREA = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\barea\s*:\s*([\d.]+)")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
SPARE = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo)$")


def base(name):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", action="append", type=Path, required=True)
    parser.add_argument("--top", default="spr")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    args = parser.parse_args()

    area = {}
    for library in args.lib:
        cell = None
        for name, value in CELL_AREA.findall(library.read_text(errors="replace")):
            if name:
                cell = name
            elif cell:
                area.setdefault(cell, float(value))
                cell = None

    # own instances of every module
    modules = {}
    for name, body in MODULE.findall(args.netlist.read_text()):
        kinds = [kind for kind, _ in INSTANCE.findall(body) if kind not in ("module", "input", "output", "wire", "assign")]
        modules[name.lstrip("\\")] = collections.Counter(kinds)
    if args.top not in modules:
        sys.exit(f"{args.top} is not a module of {args.netlist}")

    # instances of each module below the top
    placed = collections.Counter()
    pending = [(args.top, 1)]
    while pending:
        name, count = pending.pop()
        placed[name] += count
        for kind, number in modules[name].items():
            if kind in modules:
                pending.append((kind, count * number))

    rows = collections.OrderedDict()
    totals = collections.Counter()
    for name, count in placed.items():
        row = rows.setdefault(base(name), collections.Counter())
        row["instances"] += count
        for kind, number in modules[name].items():
            if kind in modules:
                continue
            if kind not in area:
                sys.exit(f"no Liberty area for {kind}")
            key = "macros" if kind.startswith("RM_") else "cells"
            row[key] += count * number
            row["flip_flops"] += count * number if FLIP_FLOP.match(kind) else 0
            row["spare"] += count * number if SPARE.match(kind) else 0
            row["macro_area" if key == "macros" else "area"] += count * number * area[kind]
    for row in rows.values():
        totals.update(row)

    header = ["Module", "Instances", "Cells", "Flip-flops", "Area (um2)"]
    table = [[name, str(row["instances"]), str(row["cells"]), str(row["flip_flops"]), f"{row['area']:.0f}"]
             for name, row in sorted(rows.items(), key=lambda item: -item[1]["cells"])]
    table.append(["Total", "", str(totals["cells"]), str(totals["flip_flops"]), f"{totals['area']:.0f}"])
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)) for line in table[:-1]]
    lines += [rule.replace("=", "-") if args.format == "text" else rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(table[-1], widths)), rule]
    print("\n".join(lines))
    print()
    print(f"cells {totals['cells']}")
    print(f"logic_cells {totals['cells'] - totals['spare']}")
    print(f"flip_flops {totals['flip_flops']}")
    print(f"cell_area_um2 {totals['area']:.0f}")
    print(f"macros {totals['macros']}")
    print(f"macro_area_um2 {totals['macro_area']:.0f}")


if __name__ == "__main__":
    main()
