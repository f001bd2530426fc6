#!/usr/bin/env python3
# ==============================================================================
# scan_break.py: copy of a netlist with one scan link broken
# ==============================================================================
"""Copy of a stitched netlist with one scan flip-flop broken, to fail the scan flush."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pin", choices=["SCD", "SCE"], default="SCD",
                        help="SCD cuts the chain, SCE disables one shift")
    parser.add_argument("--top", default="spr")
    args = parser.parse_args()

    design = netlist_reader.read(args.netlist, args.top)
    flops = sorted(name for name, instance in design.instances.items()
                   if instance.net("SCD") is not None and instance.net("SCE") is not None)
    if not flops:
        sys.exit("scan_break: no flip-flop with scan pins")
    victim = flops[len(flops) // 2]

    text = args.netlist.read_text()
    written = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_$]", victim) else victim
    start = re.search(re.escape(written) + r"\s*\(", text)
    if start is None:
        sys.exit(f"scan_break: {victim} not found in the text")
    end = text.index(");", start.end())
    body, count = re.subn(r"\.%s\s*\([^()]*\)" % args.pin, f".{args.pin}(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"scan_break: {victim} has {count} {args.pin} connections")
    args.output.write_text(text[:start.end()] + body + text[end:])
    print(f"scan_break: {victim}.{args.pin} tied low in {args.output}")


if __name__ == "__main__":
    main()
