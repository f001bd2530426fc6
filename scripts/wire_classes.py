#!/usr/bin/env python3
# ==============================================================================
# wire_classes.py: routed wire by net class against Steiner
# ==============================================================================
"""Routed wire length of a final DEF by net class (signal, clock, scan), with
the half-perimeter and a Steiner estimate of the same nets from their pin
positions, and the routed-to-Steiner ratio of each class. A pin stands where
the router reached it, so that the ratio measures detours and not the size
of the pins."""

import argparse
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_groups import clock_tree  # noqa: E402
from spare_check import entries, read_def, read_lef, wire_points  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEFS = [KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
             KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"]
CLOCKS = ("pclk", "cfg_clk")
SCAN_PORTS = ("scan_en", "scan_mode")
SCAN_DATA_PIN = "SCD"
FOLLOWERS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
CLASSES = ("signal", "clock", "scan")
# Iterated 1-Steiner adds Hanan points while they shorten the tree; larger
# nets keep their spanning tree, which overstates their Steiner length.
STEINER_PASSES = 3
# A pin counts at the routed point nearest its centre, where the router
# reached it, when that lies within this distance; else at its centre.
ACCESS_UM = 3.0
STEINER_MAX_PINS = 16
CHUNK = 400
WIRE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
SKIPPED_WORDS = ("TAPERRULE", "MASK", "STYLE", "SHAPE")


# ------------------------------------------------------------------------------
# Pin positions
# ------------------------------------------------------------------------------
def read_pin_offsets(paths):
    """Size and pin centres (um, unrotated) of each cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                boxes = [[float(value) for value in rect]
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                if boxes:
                    box = boxes[0]
                    pins[pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            cells[name] = {"size": (float(size[1]), float(size[2])), "pins": pins}
    return cells


def pin_place(component, cells, pin, units):
    """Pin centre of a placed cell (um) for the orientations that rows and macros take."""
    width, height = cells[component["master"]]["size"]
    x, y = cells[component["master"]]["pins"].get(pin, (width / 2, height / 2))
    orient = component["orient"]
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        x, y = width / 2, height / 2
    return component["x"] / units + x, component["y"] / units + y


def port_places(path, units):
    text = Path(path).read_text()
    places = {}
    for entry in entries(text, "PINS", path):
        name = entry.split()[1]
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            places[name] = (int(placed[1]) / units, int(placed[2]) / units)
    return places


# ------------------------------------------------------------------------------
# Routed length
# ------------------------------------------------------------------------------
def routed_length(routing, units):
    """Length (um) of a net's routed wires; vias, patches and virtual jumps add none."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    length = 0
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_WORDS:
            last = None
            index += 2 if token != "NOSHIELD" else 1
            continue
        if token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                values = tokens[index + 2:close]
                last = (int(values[0]) if values[0] != "*" else last[0],
                        int(values[1]) if values[1] != "*" else last[1])
            index = close + 1
            continue
        if token in SKIPPED_WORDS:
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
            continue
        index += 1
    return length / units


# ------------------------------------------------------------------------------
# Net classes
# ------------------------------------------------------------------------------
def follower_output(master, pin):
    for prefix, (input_pin, output_pin) in FOLLOWERS.items():
        if master.startswith(prefix) and pin == input_pin:
            return output_pin
    return None


def port_trees(layout, ports):
    """Nets reached from ports through buffers, inverters and delay cells."""
    net_of = {(cell, pin): net for net, entry in layout["nets"].items() for cell, pin in entry["pins"]}
    pending = [net_of[("PIN", port)] for port in ports if ("PIN", port) in net_of]
    found = set()
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for cell, pin in layout["nets"][net]["pins"]:
            if cell == "PIN":
                continue
            output = follower_output(layout["components"][cell]["master"], pin)
            if output and (cell, output) in net_of:
                pending.append(net_of[(cell, output)])
    return found


def classify(layout, cell_lef):
    """Class of each net. A scan link is a net whose every load is a scan data
    pin or a scan output; a register output that also feeds logic is a signal."""
    clock = set(clock_tree(layout, CLOCKS)[1])
    scan = port_trees(layout, SCAN_PORTS) | port_trees(layout, [f"scan_in[{index}]" for index in range(8)])
    classes = {}
    shared = 0
    for net, entry in layout["nets"].items():
        if net in clock:
            classes[net] = "clock"
            continue
        if net in scan:
            classes[net] = "scan"
            continue
        loads = []
        for cell, pin in entry["pins"]:
            if cell == "PIN":
                loads.append(pin.startswith("scan_out"))
                continue
            outputs = cell_lef.get(layout["components"][cell]["master"], {}).get("outputs", [])
            if pin not in outputs:
                loads.append(pin == SCAN_DATA_PIN)
        if loads and all(loads):
            classes[net] = "scan"
        else:
            classes[net] = "signal"
            shared += any(loads) and not all(loads) and any(pin == SCAN_DATA_PIN for _, pin in entry["pins"])
    return classes, shared


# ------------------------------------------------------------------------------
# Steiner estimate
# ------------------------------------------------------------------------------
def spanning_length(points):
    """Rectilinear spanning tree length of each point set (batch, n, 2)."""
    batch, count, _ = points.shape
    distance = np.abs(points[:, :, None, :] - points[:, None, :, :]).sum(axis=3)
    rows = np.arange(batch)
    joined = np.zeros((batch, count), dtype=bool)
    joined[:, 0] = True
    best = distance[:, 0, :].copy()
    best[:, 0] = np.inf
    total = np.zeros(batch)
    for _ in range(count - 1):
        nearest = best.argmin(axis=1)
        total += best[rows, nearest]
        joined[rows, nearest] = True
        best = np.minimum(best, distance[rows, nearest, :])
        best[joined] = np.inf
    return total


def steiner_lengths(points):
    """Iterated 1-Steiner on the Hanan grid for a batch of nets of equal pin count."""
    current = points.copy()
    length = spanning_length(current)
    xs, ys = points[:, :, 0], points[:, :, 1]
    count = points.shape[1]
    hanan = np.stack([np.repeat(xs, count, axis=1), np.tile(ys, (1, count))], axis=2)
    for _ in range(STEINER_PASSES):
        batch, candidates = hanan.shape[0], hanan.shape[1]
        widened = np.concatenate([np.repeat(current[:, None, :, :], candidates, axis=1), hanan[:, :, None, :]], axis=2)
        lengths = spanning_length(widened.reshape(batch * candidates, -1, 2)).reshape(batch, candidates)
        pick = lengths.argmin(axis=1)
        gain = length - lengths[np.arange(batch), pick]
        # A net that gains nothing takes a copy of its first pin, which adds no length
        added = np.where((gain > 1e-9)[:, None], hanan[np.arange(batch), pick], current[:, 0])
        current = np.concatenate([current, added[:, None, :]], axis=1)
        length = np.minimum(length, lengths[np.arange(batch), pick])
        if not (gain > 1e-9).any():
            break
    return length


def estimates(point_sets):
    """Half-perimeter and Steiner estimate (um) of each net, by pin count."""
    half = {}
    steiner = {}
    groups = {}
    for net, points in point_sets.items():
        array = np.array(points)
        half[net] = float(np.ptp(array[:, 0]) + np.ptp(array[:, 1]))
        if len(points) <= 3:
            steiner[net] = half[net]
        else:
            groups.setdefault(min(len(points), STEINER_MAX_PINS + 1), []).append(net)
    for count, nets in groups.items():
        if count > STEINER_MAX_PINS:
            for net in nets:
                steiner[net] = float(spanning_length(np.array(point_sets[net])[None])[0])
            continue
        for start in range(0, len(nets), CHUNK):
            chunk = nets[start:start + CHUNK]
            lengths = steiner_lengths(np.array([point_sets[net] for net in chunk], dtype=float))
            steiner.update(zip(chunk, lengths.tolist()))
    return half, steiner


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path, help="final DEF")
    parser.add_argument("--lef", type=Path, action="append", help="cell LEF (default: the platform's and both SRAMs)")
    parser.add_argument("--label", help="name of the layout in the table (default: the DEF's folder)")
    parser.add_argument("--tsv", type=Path, help="file for the figures of each net")
    args = parser.parse_args()

    try:
        cells = read_pin_offsets(args.lef or [CELL_LEF, *SRAM_LEFS])
        layout = read_def(args.def_path)
        units = layout["units"]
        ports = port_places(args.def_path, units)
        cell_lef = {}
        for path in args.lef or [CELL_LEF, *SRAM_LEFS]:
            cell_lef |= read_lef(path)
        unknown = {component["master"] for component in layout["components"].values()} - set(cells)
        if unknown:
            raise ValueError(f"cells missing from the LEF: {' '.join(sorted(unknown)[:4])}")
        classes, shared = classify(layout, cell_lef)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"wire_classes: FAIL: {error}")
        return 1

    routed = {}
    point_sets = {}
    unplaced = 0
    for net, entry in layout["nets"].items():
        points = []
        for cell, pin in entry["pins"]:
            if cell == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                continue
            component = layout["components"][cell]
            if component["x"] is None:
                unplaced += 1
                continue
            points.append(pin_place(component, cells, pin, units))
        routed[net] = routed_length(entry["routing"], units)
        wired = np.array([(x / units, y / units) for _, x, y in wire_points(entry["routing"])])
        if len(wired):
            for index, (x, y) in enumerate(points):
                distance = np.abs(wired[:, 0] - x) + np.abs(wired[:, 1] - y)
                nearest = int(distance.argmin())
                if distance[nearest] <= ACCESS_UM:
                    points[index] = tuple(wired[nearest])
        if len(points) >= 2:
            point_sets[net] = points
    half, steiner = estimates(point_sets)

    label = args.label or args.def_path.parent.name
    totals = {name: {"nets": 0, "routed": 0.0, "half": 0.0, "steiner": 0.0} for name in CLASSES + ("all",)}
    for net, name in classes.items():
        if net not in point_sets:
            continue
        for key in (name, "all"):
            totals[key]["nets"] += 1
            totals[key]["routed"] += routed[net]
            totals[key]["half"] += half[net]
            totals[key]["steiner"] += steiner[net]
    unrouted = sum(1 for net in point_sets if routed[net] == 0)

    print(f"layout {args.def_path}: {len(layout['nets'])} nets, {len(point_sets)} with two pins or more, "
          f"{unrouted} of them without wire (pins abutting or on one via), {shared} register outputs "
          f"that also feed a scan input counted as signal")
    print(f"{'layout':<10} {'class':<7} {'nets':>7} {'routed (m)':>11} {'HPWL (m)':>10} {'Steiner (m)':>12} "
          f"{'routed/Steiner':>15} {'routed/HPWL':>12}")
    for name in CLASSES + ("all",):
        total = totals[name]
        ratio = total["routed"] / total["steiner"] if total["steiner"] else float("nan")
        print(f"{label:<10} {name:<7} {total['nets']:7d} {total['routed'] / 1e6:11.4f} {total['half'] / 1e6:10.4f} "
              f"{total['steiner'] / 1e6:12.4f} {ratio:15.3f} "
              f"{total['routed'] / total['half'] if total['half'] else float('nan'):12.3f}")
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write(f"# Generated by scripts/wire_classes.py from {args.def_path}\n")
            table.write("net\tclass\tpins\trouted_um\thpwl_um\tsteiner_um\n")
            for net in sorted(point_sets):
                table.write(f"{net}\t{classes[net]}\t{len(point_sets[net])}\t{routed[net]:.3f}\t{half[net]:.3f}\t"
                            f"{steiner[net]:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
