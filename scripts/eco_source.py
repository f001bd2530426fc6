#!/usr/bin/env python3
# ==============================================================================
# eco_source.py: design file of the patched source copy
# ==============================================================================
"""Write the design file of the patched copy, naming the copy's own RTL,
bench and model files, so that sign-off reads the patched sources. Bench
runs that the patches add are listed in eco/bench_runs.json."""

import argparse
import json
import os
import sys


def relocate(path, copy, copied):
    top = path.split("/", 1)[0]
    if top in copied:
        return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--copied", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", default=["eco/bench_runs.json"])
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD",
                        help="give this clock another period and target (ns), as a speed grade does")
    parser.add_argument("--flow-sdc", nargs="+", help="the flow's constraints of a speed grade")
    parser.add_argument("--top", help="top module of a derivative with a cell name of its own")
    parser.add_argument("--macro", action="append", default=[], metavar="OLD=NEW",
                        help="a line-buffer macro that a derivative replaces")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copied = set(args.copied)

    design["files"] = [relocate(p, args.copy, copied) for p in design["files"]]
    design["inc"] = [relocate(p, args.copy, copied) for p in design["inc"]]
    bench = design["bench"]
    bench["files"] = [relocate(p, args.copy, copied) for p in bench["files"]]
    bench["inc"] = [relocate(p, args.copy, copied) for p in bench["inc"]]
    bench["data"] = [relocate(p, args.copy, copied) for p in bench["data"]]
    if design.get("model"):
        design["model"] = relocate(design["model"], args.copy, copied)

    # runs of the patched bench
    for path in args.runs:
        with open(path) as handle:
            runs = json.load(handle)["plusargs"]
        for run in runs:
            if run in bench["plusargs"]:
                sys.exit(f"eco_source: {path} repeats the run {run}")
        bench["plusargs"] += runs

    # clocks of a speed grade
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco_source: --clock {setting} names no single clock of the design")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc

    # derivative's cell name and macros
    if args.top:
        design["top"] = args.top
    for setting in args.macro:
        old, _, new = setting.partition("=")
        if old not in design["macros"] or not new:
            sys.exit(f"eco_source: --macro {setting} names no macro of the design")
        design["macros"] = [new if name == old else name for name in design["macros"]]

    for path in design["files"] + bench["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco_source: {path} is missing from the copy")

    with open(os.path.join(args.copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
