#!/usr/bin/env python3
# ==============================================================================
# release_names.py: release named by a release's generated files
# ==============================================================================
"""Holds the generated files of a release's stages to the release they were
made for: the spare plan's Tcl header, the tap table, and report folders that
do not repeat a release folder inside another."""

import argparse
import json
import sys
from pathlib import Path

RELEASE_FOLDERS = ("spr140", "compact", "wide", "eco", "spares", "metal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--plan-tcl", type=Path, required=True, help="plan.tcl of the spare plan")
    parser.add_argument("--taps", type=Path, help="taps.json of scripts/spare_taps.py")
    parser.add_argument("--reports", type=Path, help="report folder of the release's project checks")
    args = parser.parse_args()
    failed = 0

    def item(name, passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")

    try:
        header = args.plan_tcl.read_text().splitlines()[0]
        item("plan header", header.endswith(f"spare islands of release {args.release}"), f"{args.plan_tcl}: {header}")
        if args.taps:
            named = json.loads(args.taps.read_text()).get("release")
            item("tap table", named == args.release, f"{args.taps}: release {named}")
        if args.reports:
            if not args.reports.is_dir():
                raise OSError(f"no report folder {args.reports}")
            doubled = sorted(str(path) for path in args.reports.rglob("*")
                             if path.is_dir() and path.name in RELEASE_FOLDERS + (args.reports.name,))
            item("report folders", not doubled, f"{args.reports}: " +
                 (f"release folders inside it: {' '.join(doubled[:3])}" if doubled else "no release folder inside it"))
    except (OSError, IndexError, ValueError) as error:
        item("read", False, str(error))
    print(f"release_names: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
