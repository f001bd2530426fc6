#!/usr/bin/env python3
# ==============================================================================
# spare_check.py: spare-cell islands of release 1.2 against their plan
# ==============================================================================
"""Holds the routed release 1.2 layout to its spare-cell plan, and lists the
nets whose routing changed from release 1.1. With --fix, holds the layout of a
later metal-only fix to the same plan and to the layout that it started from."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

# Cells that must lie within reach of a whole island
REGISTER = re.compile(r"sg13g2_sdfrbpq_")
PORT_CELL = re.compile(r"u_(regport|settings)\.")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
WIRE_START = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
SIDEWAYS = ("E", "W", "FE", "FW")


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_lef(path):
    """Size (um) and signal input and output pins of each cell."""
    cells = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", Path(path).read_text(), re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        if not size:
            continue
        pins = {"INPUT": [], "OUTPUT": []}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            if direction and direction[1] in pins and not (use and use[1] in ("POWER", "GROUND")):
                pins[direction[1]].append(pin)
        cells[name] = {"size": (float(size[1]), float(size[2])), "inputs": pins["INPUT"], "outputs": pins["OUTPUT"]}
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def entries(text, section, path):
    """Entries of one DEF section, each joined into one line."""
    start = re.search(rf"^{section} (\d+) ;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        raise ValueError(f"{path}: no {section} section")
    found = []
    current = []
    for line in text[start.end():end.start()].splitlines():
        line = line.strip()
        if not line:
            continue
        if not current and not line.startswith("-"):
            raise ValueError(f"{path}: unread {section} line '{line[:80]}'")
        current.append(line)
        if line.endswith(";"):
            found.append(" ".join(current))
            current = []
    if current:
        raise ValueError(f"{path}: unterminated {section} entry '{current[0][:80]}'")
    if len(found) != int(start[1]):
        raise ValueError(f"{path}: {len(found)} {section} entries, the header says {start[1]}")
    return found


def read_nets(text, section, path):
    """Connections and routing text of each net of a section."""
    nets = {}
    for entry in entries(text, section, path):
        words = entry.split(None, 2)
        name = words[1]
        rest = words[2] if len(words) > 2 else ";"
        split = re.search(r"(^|\s)\+\s(?!SYNTHESIZED)", rest)
        head = rest[:split.start()] if split else rest
        routing = rest[split.start():] if split else ""
        head = head.rstrip(" ;")
        if CONNECTION.sub("", head).strip():
            raise ValueError(f"{path}: unread connections of net {name}")
        nets[name] = {"pins": CONNECTION.findall(head), "routing": routing, "text": entry}
    return nets


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    components = {}
    for entry in entries(text, "COMPONENTS", path):
        match = COMPONENT.match(entry)
        place = PLACEMENT.search(entry)
        if not match or not (place or "UNPLACED" in match[3]):
            raise ValueError(f"{path}: unread component '{entry[:80]}'")
        components[match[1]] = {"master": match[2], "status": place[1] if place else "UNPLACED",
                                "x": int(place[2]) if place else None, "y": int(place[3]) if place else None,
                                "orient": place[4] if place else None}
    return {"units": int(units[1]), "components": components,
            "nets": read_nets(text, "NETS", path), "special": read_nets(text, "SPECIALNETS", path)}


def wire_points(routing):
    """Points (layer, x, y) of a net's wires and vias, in database units."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    points = set()
    layer = x = y = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_START and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            # RECT offsets are relative to the point before them
            if layer and tokens[index - 1] != "RECT":
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.add((layer, x, y))
            index = close + 1
            continue
        index += 1
    return points


def centre(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in SIDEWAYS:
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def box_distance(points, boxes):
    """Manhattan distance of each point (um) to each box {x0 y0 x1 y1}."""
    x = points[:, None, 0]
    y = points[:, None, 1]
    dx = np.maximum(0, np.maximum(boxes[None, :, 0] - x, x - boxes[None, :, 2]))
    dy = np.maximum(0, np.maximum(boxes[None, :, 1] - y, y - boxes[None, :, 3]))
    return dx + dy


def sample(names, count=3):
    """A few of the names, in parentheses, for a failing item."""
    names = sorted(names)
    if not names:
        return ""
    return " (" + ", ".join(names[:count]) + (" ..." if len(names) > count else "") + ")"


class Report:
    """Item lines, printed and kept for the report file."""

    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def say(self, line):
        print(line)
        self.lines.append(line)

    def item(self, number, passed, text):
        self.passed += passed
        self.failed += not passed
        self.say(f"{'PASS' if passed else 'FAIL'}  {number}  {text}")

    def note(self, number, text):
        self.say(f"info  {number}  {text}")

    def finish(self, out):
        if self.failed:
            self.say(f"spare_check: FAIL: {self.failed} item{'s' if self.failed > 1 else ''}")
        else:
            self.say(f"spare_check: PASS: {self.passed} items")
        (out / "spare_check.txt").write_text("\n".join(self.lines) + "\n")
        return 1 if self.failed else 0


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Spares:
    """The spare cells of a layout, their plan and their nets."""

    def __init__(self, config, plan, lef, layout):
        self.config = config
        self.lef = lef
        self.layout = layout
        self.prefix = config["prefix"]
        self.islands = plan["islands"]
        self.planned = {cell["name"]: dict(cell, island=island["name"])
                        for island in self.islands for cell in island["cells"]}
        self.cells = {name: component for name, component in layout["components"].items()
                      if name.replace("\\", "").startswith(self.prefix)}
        self.tie_nets = {tie["net"] for island in self.islands for tie in island["ties"]}

        # Nets of every spare pin, supply nets included
        self.pin_nets = {}
        for section in ("nets", "special"):
            for net, entry in layout[section].items():
                for cell, pin in entry["pins"]:
                    if cell in self.cells:
                        self.pin_nets.setdefault((cell, pin), []).append((section, net))

    def island_of(self, name):
        if name in self.planned:
            return self.planned[name]["island"]
        match = re.match(rf"({re.escape(self.prefix)}\d+)_", name.replace("\\", ""))
        return match[1] if match else None

    def kind_of(self, name):
        if name in self.planned:
            return self.planned[name]["kind"]
        match = re.search(r"_([a-z]+)\d+$", name.replace("\\", ""))
        return match[1] if match else "?"

    def pins(self, name, direction):
        master = self.cells[name]["master"]
        if master not in self.lef:
            raise ValueError(f"no cell {master} of {name} in the LEF")
        return self.lef[master][direction]

    def net_pins(self, section, net):
        return self.layout[section][net]["pins"]

    def tie_low_net(self, section, net):
        """Spare tie-low cells whose output is on the net."""
        outputs = self.lef[self.config["tie_low"]]["outputs"]
        return [cell for cell, pin in self.net_pins(section, net)
                if cell in self.cells and self.cells[cell]["master"] == self.config["tie_low"] and pin in outputs]


def check_counts(report, spares):
    planned = spares.planned
    expected = {(entry["kind"], entry["master"]): len(spares.islands) * entry["count"]
                for entry in spares.config["mix"]}
    for cell in planned.values():
        if cell["kind"] in ("tielo", "tiehi"):
            key = (cell["kind"], cell["master"])
            expected[key] = expected.get(key, 0) + 1
    found = {}
    for name, component in spares.cells.items():
        key = (spares.kind_of(name), component["master"])
        found[key] = found.get(key, 0) + 1
    for kind, master in sorted(set(expected) | set(found)):
        count = found.get((kind, master), 0)
        planned_count = expected.get((kind, master), 0)
        report.item(1, count == planned_count,
                    f"count {kind:6} {master:17} {count:4} in the layout, {planned_count:4} planned")

    missing = set(planned) - set(spares.cells)
    extra = set(spares.cells) - set(planned)
    report.item(1, not missing and not extra,
                f"names: {len(spares.cells)} spares in the layout, {len(planned)} planned, "
                f"{len(missing)} missing{sample(missing)}, {len(extra)} not planned{sample(extra)}")

    moved = [name for name in set(planned) & set(spares.cells)
             if (spares.cells[name]["status"], spares.cells[name]["master"], spares.cells[name]["x"],
                 spares.cells[name]["y"], spares.cells[name]["orient"])
             != ("FIXED", planned[name]["master"], planned[name]["x"], planned[name]["y"], planned[name]["orient"])]
    report.item(1, not moved and not missing,
                f"places: {len(planned) - len(missing) - len(moved)} of {len(planned)} planned spares FIXED "
                f"at the planned place and orientation{sample(moved)}")


def check_reach(report, spares, reach):
    lef = spares.lef
    units = spares.layout["units"]
    targets = []
    for name, component in spares.layout["components"].items():
        plain = name.replace("\\", "")
        if name in spares.cells:
            continue
        if REGISTER.match(component["master"]) or PORT_CELL.match(plain):
            if component["master"] not in lef or component["x"] is None:
                report.item(2, False, f"reach: {plain} has no size in the LEF or no place")
                return
            targets.append((plain, centre(component, lef, units)))
    if not targets:
        report.item(2, False, "reach: no register or port cell found")
        return

    # Whole islands: every cell of the mix present as planned
    whole = []
    for island in spares.islands:
        mix = [(f"{island['name']}_{entry['kind']}{number}", entry["master"])
               for entry in spares.config["mix"] for number in range(entry["count"])]
        if all(name in spares.cells and spares.cells[name]["master"] == master and spares.cells[name]["x"] is not None
               for name, master in mix):
            members = [centre(spares.cells[cell["name"]], lef, units) for cell in island["cells"]
                       if cell["name"] in spares.cells and spares.cells[cell["name"]]["x"] is not None]
            whole.append((island["name"], np.array(members)))
    if not whole:
        report.item(2, False, "reach: no whole island")
        return

    points = np.array([point for _name, point in targets])
    farthest = np.stack([(np.abs(points[:, None, 0] - members[None, :, 0]) +
                          np.abs(points[:, None, 1] - members[None, :, 1])).max(axis=1)
                         for _name, members in whole], axis=1)
    nearest = farthest.min(axis=1)
    worst = int(nearest.argmax())
    beyond = int((nearest > reach).sum())
    island = whole[int(farthest[worst].argmin())][0]
    report.item(2, beyond == 0,
                f"reach: {len(targets)} registers and port cells, {len(whole)} of {len(spares.islands)} islands "
                f"whole, {beyond} beyond {reach:g} um; worst {nearest[worst]:.1f} um, {targets[worst][0]} to {island}")


def check_inputs(report, spares, names=None, label="spare"):
    names = spares.cells if names is None else names
    limit = spares.config["tie_max_loads"]
    total = 0
    wrong = []
    for name in names:
        for pin in spares.pins(name, "inputs"):
            total += 1
            nets = spares.pin_nets.get((name, pin), [])
            if not nets:
                wrong.append(f"{name}/{pin} unconnected")
            elif len(nets) > 1 or nets[0][0] == "special":
                wrong.append(f"{name}/{pin} on {' '.join(net for _section, net in nets)}")
            else:
                drivers = spares.tie_low_net(*nets[0])
                if len(drivers) != 1 or not drivers[0].replace("\\", "").startswith(spares.island_of(name) + "_"):
                    wrong.append(f"{name}/{pin} on {nets[0][1]}, not tied low in its island")
    report.item(3, total > 0 and not wrong,
                f"inputs: {total - len(wrong)} of {total} {label} inputs on a tie-low net of their own island"
                f"{sample(wrong)}")

    loads = {}
    for name in names:
        if spares.cells[name]["master"] == spares.config["tie_low"]:
            for pin in spares.pins(name, "outputs"):
                for section, net in spares.pin_nets.get((name, pin), []):
                    loads[net] = len(spares.net_pins(section, net)) - 1
    over = [net for net, count in loads.items() if count > limit]
    report.item(3, bool(loads) and not over,
                f"tie loads: {len(loads)} tie-low nets, most loads {max(loads.values(), default=0)}, "
                f"{len(over)} above {limit}{sample(over)}")


def check_outputs(report, spares, names=None, label="spare"):
    names = spares.cells if names is None else names
    total = 0
    alone = 0
    wrong = []
    for name in names:
        tie_low = spares.cells[name]["master"] == spares.config["tie_low"]
        for pin in spares.pins(name, "outputs"):
            total += 1
            nets = spares.pin_nets.get((name, pin), [])
            if not nets:
                alone += 1
                continue
            if len(nets) > 1 or nets[0][0] == "special":
                wrong.append(f"{name}/{pin} on {' '.join(net for _section, net in nets)}")
                continue
            others = [(cell, other) for cell, other in spares.net_pins(*nets[0]) if (cell, other) != (name, pin)]
            if not others:
                alone += 1
            elif not tie_low:
                wrong.append(f"{name}/{pin} loaded on {nets[0][1]}")
            elif not all(cell in spares.cells and spares.island_of(cell) == spares.island_of(name)
                         and other in spares.pins(cell, "inputs") for cell, other in others):
                wrong.append(f"{name}/{pin} drives {nets[0][1]} beyond its island's spare inputs")
    report.item(4, not wrong,
                f"outputs: {total} {label} outputs, {alone} unconnected or alone on their net, "
                f"{total - alone - len(wrong)} tie-low outputs that drive only their own island's spare inputs"
                f"{sample(wrong)}")


def check_isolation(report, spares, names=None, label="spare"):
    names = spares.cells if names is None else names
    nets = set()
    for name in names:
        for pin in spares.pins(name, "inputs") + spares.pins(name, "outputs"):
            nets.update(spares.pin_nets.get((name, pin), []))
    shared = [net for section, net in nets
              if any(cell not in spares.cells for cell, _pin in spares.net_pins(section, net))]
    report.item(5, not shared,
                f"isolation: {len(nets)} nets hold {label} pins, {len(shared)} of them also another cell or a port"
                f"{sample(shared)}")

    clocked = [name for name in names if "CLK" in spares.pins(name, "inputs")]
    tied = [name for name in clocked
            if any(section == "nets" and spares.tie_low_net(section, net)
                   for section, net in spares.pin_nets.get((name, "CLK"), []))]
    report.note(5, f"clock pins: {len(tied)} of {len(clocked)} {label} flip-flops and clock gates "
                   f"have CLK on a tie-low net")


def check_routing(report, spares, start, limit, out):
    units = spares.layout["units"]
    boxes = {}
    for name, component in spares.cells.items():
        island = spares.island_of(name)
        if island is None or component["x"] is None:
            continue
        width, height = spares.lef[component["master"]]["size"]
        x0, y0 = component["x"] / units, component["y"] / units
        box = boxes.setdefault(island, [x0, y0, x0 + width, y0 + height])
        boxes[island] = [min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + height)]
    names = sorted(boxes)
    corners = np.array([boxes[name] for name in names])

    new = spares.layout["nets"]
    old = start["nets"]
    common = set(new) & set(old)
    rows = []
    for net in sorted(common - spares.tie_nets):
        if new[net]["text"] == old[net]["text"] or new[net]["text"].split() == old[net]["text"].split():
            continue
        before = wire_points(old[net]["routing"])
        after = wire_points(new[net]["routing"])
        # Wire points added and removed both count as changed
        changed = sorted((after - before) | (before - after))
        if not changed:
            rows.append((net, "-", float("inf"), float("inf"), 0))
            continue
        points = np.array([(x / units, y / units) for _layer, x, y in changed])
        distance = box_distance(points, corners)
        island = names[int(distance.min(axis=0).argmin())]
        rows.append((net, island, float(distance.min()), float(distance.min(axis=1).max()), len(changed)))

    rows.sort(key=lambda row: (-row[3], row[0]))
    with open(out / "rerouted.tsv", "w") as table:
        table.write("net\tisland\tdistance_um\tfarthest_um\tchanged_points\n")
        for net, island, nearest, farthest, count in rows:
            table.write(f"{net}\t{island}\t{nearest:.2f}\t{farthest:.2f}\t{count}\n")

    unchanged = [row[0] for row in rows if row[4] == 0]
    far = [row[0] for row in rows if row[3] > limit]
    report.note(6, f"rerouted: {len(common)} nets in both layouts, {len(rows)} routed differently "
                   f"(tie nets aside), {len(unchanged)} of them with no changed wire point")
    if rows:
        report.note(6, f"rerouted: largest distance of a net's nearest change {max(r[2] for r in rows):.1f} um, "
                       f"farthest change {rows[0][3]:.1f} um ({rows[0][0]})")
    report.item(6, not far, f"reroute reach: {len(rows) - len(far)} of {len(rows)} rerouted nets change only "
                            f"within {limit:g} um of an island box{sample(far)}")


# ------------------------------------------------------------------------------
# Checks of a metal-only fix
# ------------------------------------------------------------------------------
def used_spares(spares):
    """Spares that a fix wired to the logic, as the layout shows them.

    A spare cell is in use once any of its pins is on a net other than its
    island's tie nets. A tie cell is in use once it drives a cell other than
    its island's spares, or, for the tie-high cell, anything at all."""
    used = set()
    tie_cells = (spares.config["tie_low"], spares.config["tie_high"])
    for name, component in spares.cells.items():
        island = spares.island_of(name)
        own_ties = {net for net in spares.tie_nets if net.startswith(island + "_")}
        pins = spares.pins(name, "inputs") + spares.pins(name, "outputs")
        nets = [entry for pin in pins for entry in spares.pin_nets.get((name, pin), [])]
        if component["master"] not in tie_cells:
            for section, net in nets:
                others = [pin for pin in spares.net_pins(section, net) if pin[0] != name]
                if net not in own_ties and others:
                    used.add(name)
        elif component["master"] == spares.config["tie_high"]:
            if any(len(spares.net_pins(section, net)) > 1 for section, net in nets):
                used.add(name)
        else:
            for section, net in nets:
                for cell, _pin in spares.net_pins(section, net):
                    if cell != name and not (cell in spares.cells and spares.island_of(cell) == island):
                        used.add(name)
    return used


def check_frozen(report, layout, start):
    new = layout["components"]
    old = start["components"]
    added = set(new) - set(old)
    removed = set(old) - set(new)
    fields = ("master", "status", "x", "y", "orient")
    resized = [name for name in set(new) & set(old) if new[name]["master"] != old[name]["master"]]
    moved = [name for name in set(new) & set(old)
             if any(new[name][field] != old[name][field] for field in fields[1:])]
    report.item(2, not (added or removed or resized or moved),
                f"cells: {len(new)} in the layout, {len(old)} at the start, {len(added)} added{sample(added)}, "
                f"{len(removed)} removed{sample(removed)}, {len(moved)} moved{sample(moved)}, "
                f"{len(resized)} with another master{sample(resized)}")


def check_used(report, spares, used, fix):
    listed = {entry["cell"]: entry for entry in fix["used"]}
    report.note(3, f"{'island':9} {'kind':6} {'cell':18} {'master':17} function")
    for name in sorted(used, key=lambda name: (spares.island_of(name), name)):
        function = listed.get(name, {}).get("function", "(not in the fix's plan)")
        report.note(3, f"{spares.island_of(name):9} {spares.kind_of(name):6} {name:18} "
                       f"{spares.cells[name]['master']:17} {function}")
    for name in sorted(used):
        connections = []
        for pin in spares.pins(name, "inputs") + spares.pins(name, "outputs"):
            nets = [net.replace("\\", "") for _section, net in spares.pin_nets.get((name, pin), [])]
            connections.append(f"{pin} {' '.join(nets) or '-'}")
        report.note(3, f"{name}: {', '.join(connections)}")

    unlisted = used - set(listed)
    idle = set(listed) - used
    report.item(3, bool(used) and not unlisted and not idle,
                f"used: {len(used)} spares wired to the logic, {len(listed)} in the fix's plan, "
                f"{len(unlisted)} wired but not listed{sample(unlisted)}, "
                f"{len(idle)} listed but still tied or missing{sample(idle)}")

    floating = [f"{name}/{pin}" for name in used for pin in spares.pins(name, "inputs")
                if not spares.pin_nets.get((name, pin))]
    unloaded = [name for name in used
                if not any(len(spares.net_pins(section, net)) > 1 for pin in spares.pins(name, "outputs")
                           for section, net in spares.pin_nets.get((name, pin), []))]
    report.item(3, not floating and not unloaded,
                f"used pins: {len(floating)} inputs of used spares unconnected{sample(floating)}, "
                f"{len(unloaded)} used spares whose output drives nothing{sample(unloaded)}")


def check_kinds(report, spares, used):
    counts = {}
    for name, component in spares.cells.items():
        key = (spares.kind_of(name), component["master"])
        counts.setdefault(key, [0, 0])[name in used] += 1
    report.note(6, f"{'kind':6} {'master':17} {'free':>5} {'used':>5}")
    for (kind, master), (free, in_use) in sorted(counts.items()):
        report.note(6, f"{kind:6} {master:17} {free:5d} {in_use:5d}")
    report.note(6, f"{'all':6} {'':17} {sum(c[0] for c in counts.values()):5d} "
                   f"{sum(c[1] for c in counts.values()):5d}")


def check_free_reach(report, spares, used, reach):
    """The reach rule with the free spares alone: every register and port
    cell must have a free spare of each kind of the mix within reach."""
    lef = spares.lef
    units = spares.layout["units"]
    targets = []
    for name, component in spares.layout["components"].items():
        if name in spares.cells:
            continue
        if REGISTER.match(component["master"]) or PORT_CELL.match(name.replace("\\", "")):
            if component["master"] not in lef or component["x"] is None:
                report.item(7, False, f"free reach: {name} has no size in the LEF or no place")
                return
            targets.append((name.replace("\\", ""), centre(component, lef, units)))
    if not targets:
        report.item(7, False, "free reach: no register or port cell found")
        return
    points = np.array([point for _name, point in targets])

    for entry in spares.config["mix"]:
        free = [name for name, component in spares.cells.items()
                if spares.kind_of(name) == entry["kind"] and component["master"] == entry["master"]
                and name not in used and component["x"] is not None]
        if not free:
            report.item(7, False, f"free reach {entry['kind']:5}: no free spare of this kind")
            continue
        places = np.array([centre(spares.cells[name], lef, units) for name in free])
        distance = (np.abs(points[:, None, 0] - places[None, :, 0]) +
                    np.abs(points[:, None, 1] - places[None, :, 1]))
        nearest = distance.min(axis=1)
        worst = int(nearest.argmax())
        beyond = [targets[index][0] for index in np.nonzero(nearest > reach)[0]]
        report.item(7, not beyond,
                    f"free reach {entry['kind']:5}: {len(free)} free, {len(beyond)} of {len(targets)} registers "
                    f"and port cells beyond {reach:g} um; worst {nearest[worst]:.1f} um, {targets[worst][0]} to "
                    f"{free[int(distance[worst].argmin())]}{sample(beyond)}")

    # Islands with every spare free, the rule of release 1.2
    whole = []
    for island in spares.islands:
        members = [cell["name"] for cell in island["cells"] if cell["kind"] not in ("tielo", "tiehi")]
        if all(name in spares.cells and name not in used for name in members):
            whole.append(np.array([centre(spares.cells[name], lef, units) for name in members]))
    if whole:
        farthest = np.stack([(np.abs(points[:, None, 0] - members[None, :, 0]) +
                              np.abs(points[:, None, 1] - members[None, :, 1])).max(axis=1)
                             for members in whole], axis=1).min(axis=1)
        report.note(7, f"whole free islands: {len(whole)} of {len(spares.islands)}, "
                       f"{int((farthest > reach).sum())} registers and port cells beyond {reach:g} um of one, "
                       f"worst {farthest.max():.1f} um")


def check_fix_nets(report, spares, start, out):
    new = spares.layout["nets"]
    old = start["nets"]
    connected = sorted(net for net in set(new) & set(old)
                       if sorted(new[net]["pins"]) != sorted(old[net]["pins"]))
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    rerouted = sorted(net for net in set(new) & set(old)
                      if net not in connected and new[net]["text"].split() != old[net]["text"].split())

    # Logic pins that the fix moved to another net
    old_net_of = {pin: net for net, entry in old.items() for pin in entry["pins"]}
    new_net_of = {pin: net for net, entry in new.items() for pin in entry["pins"]}
    moved = sorted(pin for pin in set(old_net_of) | set(new_net_of)
                   if pin[0] not in spares.cells and old_net_of.get(pin) != new_net_of.get(pin))
    with open(out / "fix_nets.tsv", "w") as table:
        table.write("net\tchange\n")
        for kind, nets in (("added", added), ("removed", removed), ("connections", connected),
                           ("rerouted", rerouted)):
            for net in nets:
                table.write(f"{net}\t{kind}\n")
    rows = [(cell.replace("\\", ""), pin, old_net_of.get((cell, pin), "-").replace("\\", ""),
             new_net_of.get((cell, pin), "-").replace("\\", "")) for cell, pin in moved]
    with open(out / "fix_pins.tsv", "w") as table:
        table.write("cell\tpin\tstart_net\tnet\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    report.note(8, f"nets: {len(added)} added, {len(removed)} removed, {len(connected)} with other connections, "
                   f"{len(rerouted)} rerouted with the same connections")
    for cell, pin, before, after in rows:
        report.note(8, f"logic pin {cell}/{pin} moved from {before} to {after}")


def check_fix(report, spares, start, fix, out):
    """A release that uses spares in the metal layers, against the layout it started from."""
    check_counts(report, spares)
    check_frozen(report, spares.layout, start)
    used = used_spares(spares)
    check_used(report, spares, used, fix)
    free = [name for name in spares.cells if name not in used]
    check_inputs(report, spares, free, "free spare")
    check_outputs(report, spares, free, "free spare")
    check_isolation(report, spares, free, "free spare")
    check_kinds(report, spares, used)
    check_free_reach(report, spares, used, spares.config["reach_um"])
    check_fix_nets(report, spares, start, out)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with spares")
    parser.add_argument("--start", required=True,
                        help="routed DEF that the layout started from: release 1.1, or with --fix the spares' own")
    parser.add_argument("--config", required=True, help="flow/spares.json")
    parser.add_argument("--plan", required=True, help="plan.json of scripts/spare_plan.py")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--out", type=Path, required=True, help="folder for the report files")
    parser.add_argument("--reroute-limit-um", type=float, default=20.0,
                        help="largest distance of a routing change from an island box")
    parser.add_argument("--fix", help="plan.json of a metal-only fix, whose 'used' list names the spares it took")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report = Report()

    try:
        config = json.loads(Path(args.config).read_text())
        plan = json.loads(Path(args.plan).read_text())
        lef = read_lef(args.lef)
        layout = read_def(args.def_path)
        spares = Spares(config, plan, lef, layout)
        for master in [entry["master"] for entry in config["mix"]] + [config["tie_low"], config["tie_high"]]:
            if master not in lef:
                raise ValueError(f"no cell {master} in the LEF")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.item(0, False, f"read: {error}")
        return report.finish(args.out)
    report.item(0, True, f"read: {len(layout['components'])} components, {len(layout['nets'])} nets, "
                         f"{len(spares.cells)} spares, {len(spares.islands)} planned islands")

    if args.fix:
        try:
            fix = json.loads(Path(args.fix).read_text())
            if not isinstance(fix.get("used"), list) or not all("cell" in entry for entry in fix["used"]):
                raise ValueError(f"{args.fix}: no 'used' list of cells")
            start = read_def(args.start)
            check_fix(report, spares, start, fix, args.out)
        except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
            report.item(0, False, f"fix check stopped: {error}")
        return report.finish(args.out)

    try:
        check_counts(report, spares)
        check_reach(report, spares, config["reach_um"])
        check_inputs(report, spares)
        check_outputs(report, spares)
        check_isolation(report, spares)
    except (ValueError, KeyError) as error:
        report.item(0, False, f"check stopped: {error}")
        return report.finish(args.out)

    try:
        start = read_def(args.start)
        check_routing(report, spares, start, args.reroute_limit_um, args.out)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.item(6, False, f"rerouted: {error}")
    return report.finish(args.out)


if __name__ == "__main__":
    sys.exit(main())
