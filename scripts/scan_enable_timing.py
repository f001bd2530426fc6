#!/usr/bin/env python3
# ==============================================================================
# scan_enable_timing.py: scan_en paths in sign-off's shift timing
# ==============================================================================
"""Every scan-enable pin of the layout netlist, as reached from the port
scan_en through its buffer tree, must end a setup and a hold path from scan_en
in sign-off's shift timing at the slow and the fast corner (and the typical
one where the run has it), with a slack of at least 0.

    scan_enable_timing.py --netlist FINAL.v --signoff RUN [--mode shift]
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
REQUIRED_CORNERS = {"slow_1p08V_125C", "fast_1p32V_m40C"}
TREE_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
# Antenna diodes hang on long nets of the tree and have no timing.
PASSIVE_CELLS = ("sg13g2_antennanp",)
ENABLE_PIN = "SCE"


class CheckFailed(Exception):
    pass


def enable_pins(path, port):
    """The SCE pins that the port reaches through buffers and inverters, and any other load."""
    design = netlist_reader.read(path)
    loads = design.loads()
    if port not in loads:
        raise CheckFailed(f"{path}: no net {port}")
    pins, others, tree = set(), Counter(), Counter()
    visited, frontier = set(), [port]
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            outputs = [name for name in ("X", "Y") if name in instance.pins]
            if outputs and instance.net(outputs[0]) == net:
                continue
            if instance.cell.startswith(TREE_CELLS) and pin == "A":
                if instance.name not in visited:
                    visited.add(instance.name)
                    tree[instance.cell] += 1
                    frontier.append(instance.net(outputs[0]))
            elif pin == ENABLE_PIN:
                pins.add(f"{instance.name}/{pin}")
            elif not instance.cell.startswith(PASSIVE_CELLS):
                others[f"{instance.cell}/{pin}"] += 1
    return pins, others, tree


def port_paths(path, port):
    """Endpoint to slack for setup (max) and hold (min) paths that start at the port."""
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    setup, hold, rows = {}, {}, 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        rows += 1
        if len(fields) < 7:
            raise CheckFailed(f"{path}: unreadable row '{line}'")
        side, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        if startpoint != port:
            continue
        if side == "max" and check == "setup":
            setup[endpoint] = slack
        elif side == "min" and check == "hold":
            hold[endpoint] = slack
    if rows == 0:
        raise CheckFailed(f"{path} has no slack rows")
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, type=Path, help="layout netlist that sign-off timed")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    failures = 0
    try:
        pins, others, tree = enable_pins(args.netlist, args.port)
        if not pins:
            raise CheckFailed(f"{args.netlist}: {args.port} reaches no {ENABLE_PIN} pin")
        cells = ", ".join(f"{count} {cell}" for cell, count in sorted(tree.items()))
        print(f"{args.port} tree: {len(pins)} {ENABLE_PIN} pins through {sum(tree.values())} cells ({cells})")
        if others:
            failures += 1
            listed = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
            print(f"FAIL  other loads of the tree: {listed}")
        timing = args.signoff / "timing" / args.mode
        corners = [corner for corner in CORNERS if (timing / corner).is_dir()]
        missing_corners = REQUIRED_CORNERS - set(corners)
        if missing_corners:
            raise CheckFailed(f"{timing} has no {' or '.join(sorted(missing_corners))}")
        print(f"{'corner':<18} {'check':<6} {'paths':>6} {'missing':>8} {'worst ns':>10}  worst endpoint")
        for corner in corners:
            setup, hold = port_paths(timing / corner / "sta.tsv", args.port)
            for check, paths in (("setup", setup), ("hold", hold)):
                missing = sorted(pins - set(paths))
                timed = {pin: paths[pin] for pin in pins if pin in paths}
                worst_pin = min(timed, key=timed.get) if timed else None
                worst = f"{timed[worst_pin]:10.3f}" if timed else f"{'none':>10}"
                passed = not missing and timed and timed[worst_pin] >= 0
                failures += 0 if passed else 1
                print(f"{corner:<18} {check:<6} {len(timed):>6} {len(missing):>8} {worst}  {worst_pin or '-'}"
                      f"{'' if passed else '  FAIL'}")
                if missing:
                    print(f"      not timed from {args.port}: {', '.join(missing[:3])}"
                          f"{f' and {len(missing) - 3} more' if len(missing) > 3 else ''}")
    except (CheckFailed, netlist_reader.NetlistError, OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        failures += 1
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
