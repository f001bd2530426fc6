#!/usr/bin/env python3
# ==============================================================================
# spare_check_140.py: spare islands of releases 2.0 to 4.0 against their plan
# ==============================================================================
"""Holds a layout of release 2.0, 3.0 or 4.0 to its spare plan: counts, places,
ties, the spare flip-flops' clock, scan enable and chain links, the 200 um
reach of every spare kind, the same reach with each island removed in turn,
and, where the configuration sets fix_flops, the spare flip-flops that a fix
of that many registers finds with each island removed in turn. With --taps,
each island's named leaf clock net must still take a tap. Where the
configuration sets gate_clock_reach_um (release 4.0), the clock gates of the
islands with no ungated pixel-clock sink that near at placement must be on
the ungated tree, and every other spare clock gate's clock tied low."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_taps  # noqa: E402
from idle_groups import clock_tree, tree_cell  # noqa: E402
from spare_check import Report, centre, read_def, read_lef, sample  # noqa: E402

REGISTER = re.compile(r"sg13g2_sdfrbpq_")
PORT_CELL = re.compile(r"u_(regport|settings)\.")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$")
# Hold repair turns some buffers into delay cells, which pass the data too.
FOLLOWERS = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv_": ("A", "Y", True)}


# ------------------------------------------------------------------------------
# Netlist of the layout
# ------------------------------------------------------------------------------
class Netlist:
    """Pins of each net and the net of each pin, with drivers from the LEF."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        for net, entry in layout["nets"].items():
            for cell, pin in entry["pins"]:
                self.net_of[(cell, pin)] = net
                if cell == "PIN":
                    continue
                master = layout["components"][cell]["master"]
                if pin in lef[master]["outputs"]:
                    self.driver[net] = (cell, pin)

    def pins(self, net):
        return self.layout["nets"][net]["pins"] if net in self.layout["nets"] else []

    def follower(self, cell):
        master = self.layout["components"][cell]["master"]
        for prefix, entry in FOLLOWERS.items():
            if master.startswith(prefix):
                return entry
        return None

    def source(self, net):
        """Port or cell pin behind buffers and inverters: (cell, pin, inversions)."""
        inverted = False
        for _ in range(64):
            ports = [pin for cell, pin in self.pins(net) if cell == "PIN"]
            if ports and net not in self.driver:
                return "PIN", ports[0], inverted
            if net not in self.driver:
                return None, None, inverted
            cell, pin = self.driver[net]
            follower = self.follower(cell)
            if follower is None or pin != follower[1]:
                return cell, pin, inverted
            inverted ^= follower[2]
            net = self.net_of.get((cell, follower[0]))
            if net is None:
                return None, None, inverted
        return None, None, inverted

    def sinks(self, net, seen=None):
        """Pins reached from a net through buffers, ports included."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for cell, pin in self.pins(net):
            if (cell, pin) == self.driver.get(net):
                continue
            follower = None if cell == "PIN" else self.follower(cell)
            if follower and pin == follower[0] and not follower[2]:
                output = self.net_of.get((cell, follower[1]))
                found += self.sinks(output, seen) if output else [(cell, pin)]
            else:
                found.append((cell, pin))
        return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_plan(report, config, plan, layout, spares):
    planned = {cell["name"]: dict(cell, island=island["name"]) for island in plan["islands"] for cell in island["cells"]}
    expected = {}
    for cell in planned.values():
        expected[(cell["kind"], cell["master"])] = expected.get((cell["kind"], cell["master"]), 0) + 1
    for entry in config["mix"]:
        key = (entry["kind"], entry["master"])
        if expected.get(key) != entry["count"] * len(plan["islands"]):
            raise ValueError(f"the plan holds {expected.get(key, 0)} {entry['kind']}, "
                             f"the mix asks {entry['count']} an island")
    found = {}
    for name in spares:
        key = (planned.get(name, {}).get("kind", "?"), layout["components"][name]["master"])
        found[key] = found.get(key, 0) + 1
    for kind, master in sorted(set(expected) | set(found)):
        count = found.get((kind, master), 0)
        report.item(1, count == expected.get((kind, master), 0),
                    f"count {kind:6} {master:17} {count:5} in the layout, {expected.get((kind, master), 0):5} planned")

    missing = set(planned) - set(spares)
    extra = set(spares) - set(planned)
    report.item(1, not missing and not extra,
                f"names: {len(spares)} spares in the layout, {len(planned)} planned, {len(missing)} missing"
                f"{sample(missing)}, {len(extra)} not planned{sample(extra)}")
    moved = [name for name in set(planned) & set(spares)
             if (layout["components"][name]["status"], layout["components"][name]["master"],
                 layout["components"][name]["x"], layout["components"][name]["y"],
                 layout["components"][name]["orient"])
             != ("FIXED", planned[name]["master"], planned[name]["x"], planned[name]["y"], planned[name]["orient"])]
    report.item(1, not moved and not missing,
                f"places: {len(planned) - len(missing) - len(moved)} of {len(planned)} spares FIXED at the planned "
                f"place and orientation{sample(moved)}")
    return planned


def targets_of(report, layout, lef, netlist, plan, prefix):
    # A port buffer keeps its name, but hold repair may give it a delay cell
    # or put one between it and its port.
    buffers = set()
    for name in layout["components"]:
        follower = netlist.follower(name) if PORT_BUFFER_NAME.match(name) else None
        if follower is None:
            continue
        source = netlist.source(netlist.net_of.get((name, follower[0])))
        output = netlist.net_of.get((name, follower[1]))
        if source[0] == "PIN" or (output and any(cell == "PIN" for cell, _pin in netlist.sinks(output))):
            buffers.add(name)
    targets = []
    counts = {"register": 0, "port logic": 0, "port buffer": 0}
    for name, component in layout["components"].items():
        plain = name.replace("\\", "")
        if plain.startswith(prefix):
            continue
        if REGISTER.match(component["master"]):
            group = "register"
        elif PORT_CELL.match(plain):
            group = "port logic"
        elif name in buffers:
            group = "port buffer"
        else:
            continue
        if component["master"] not in lef or component["x"] is None:
            raise ValueError(f"{plain} has no size in the LEF or no place")
        counts[group] += 1
        targets.append((plain, centre(component, lef, layout["units"])))
    lost = set(plan["port_buffers"]) - buffers
    report.item(2, counts["register"] > 0 and not lost,
                f"targets: {counts['register']} registers, {counts['port logic']} register-port and settings cells, "
                f"{counts['port buffer']} port buffers ({len(plan['port_buffers'])} planned, {len(lost)} lost"
                f"{sample(lost)})")
    return targets


def distances(targets, layout, lef, planned, spares, config):
    """Per kind, the distance from each target to the nearest spare of that
    kind in each island (targets x islands)."""
    islands = sorted({cell["island"] for cell in planned.values()})
    column = {name: index for index, name in enumerate(islands)}
    points = np.array([point for _name, point in targets])
    table = {}
    for entry in config["mix"]:
        cells = [name for name in spares if planned.get(name, {}).get("kind") == entry["kind"]
                 and layout["components"][name]["master"] == entry["master"]]
        per_island = np.full((len(points), len(islands)), np.inf)
        for name in cells:
            x, y = centre(layout["components"][name], lef, layout["units"])
            distance = np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)
            index = column[planned[name]["island"]]
            per_island[:, index] = np.minimum(per_island[:, index], distance)
        table[entry["kind"]] = per_island
    return islands, table


def check_reach(report, targets, islands, table, reach):
    for kind, per_island in table.items():
        nearest = per_island.min(axis=1)
        worst = int(nearest.argmax())
        beyond = [targets[index][0] for index in np.nonzero(nearest > reach)[0]]
        report.item(3, not beyond,
                    f"reach {kind:5}: {len(beyond)} of {len(targets)} targets beyond {reach:g} um of a spare of "
                    f"this kind; worst {nearest[worst]:.1f} um ({targets[worst][0]}){sample(beyond)}")


def check_removal(report, targets, islands, table, reach):
    """Each island removed in turn: every target keeps a spare of each kind
    within reach."""
    for kind, per_island in table.items():
        failing = []
        worst = (0.0, "", "")
        for index, island in enumerate(islands):
            rest = np.delete(per_island, index, axis=1).min(axis=1)
            far = np.nonzero(rest > reach)[0]
            if len(far):
                failing.append(f"{island}: {len(far)}")
            target = int(rest.argmax())
            if rest[target] > worst[0]:
                worst = (float(rest[target]), island, targets[target][0])
        report.item(4, not failing,
                    f"removal {kind:5}: {len(islands)} islands removed in turn, {len(failing)} leave targets beyond "
                    f"{reach:g} um{sample(failing)}; worst {worst[0]:.1f} um ({worst[2]} without {worst[1]})")


def check_fix_size(report, targets, layout, lef, planned, spares, config):
    """Each island removed in turn: every target keeps fix_flops spare
    flip-flops within reach in the other islands."""
    need = config["fix_flops"]
    if not isinstance(need, int) or isinstance(need, bool) or need < 1:
        raise ValueError(f"fix_flops {need!r} is not a count of registers")
    flop = next((entry for entry in config["mix"] if entry["kind"] == "flop"), None)
    if flop is None:
        raise ValueError("the mix holds no flop kind")
    logic = ", ".join(f"{entry['count']} {entry['kind']}" for entry in config["mix"] if entry["kind"] != "flop")
    report.note(8, f"fix size: {need} registers, with the logic of one island ({logic})")

    reach = config["reach_um"]
    islands = sorted({cell["island"] for cell in planned.values()})
    column = {name: index for index, name in enumerate(islands)}
    flops = sorted(name for name in spares if planned[name]["kind"] == "flop"
                   and layout["components"][name]["master"] == flop["master"])
    if len(flops) < need:
        raise ValueError(f"{len(flops)} spare flip-flops for a fix of {need} registers")
    points = np.array([point for _name, point in targets])
    places = np.array([centre(layout["components"][name], lef, layout["units"]) for name in flops])
    owners = np.array([column[planned[name]["island"]] for name in flops])
    distance = np.abs(points[:, None, 0] - places[None, :, 0]) + np.abs(points[:, None, 1] - places[None, :, 1])
    within = distance <= reach
    per_island = np.zeros((len(points), len(islands)), dtype=int)
    np.add.at(per_island.T, owners, within.T)
    total = within.sum(axis=1)
    report.note(8, f"fix size: {len(flops)} spare flip-flops in {len(islands)} islands, fewest within "
                   f"{reach:g} um of a target {int(total.min())}")

    failing = []
    short_targets = np.zeros(len(points), dtype=bool)
    fewest = (len(flops) + 1, "", "")
    farthest = (0.0, "", "")
    for index, island in enumerate(islands):
        rest = total - per_island[:, index]
        short = rest < need
        if short.any():
            failing.append((int(short.sum()), island))
            short_targets |= short
        target = int(rest.argmin())
        if rest[target] < fewest[0]:
            fewest = (int(rest[target]), island, targets[target][0])
        kept = np.where(owners[None, :] == index, np.inf, distance)
        nth = np.partition(kept, need - 1, axis=1)[:, need - 1]
        target = int(nth.argmax())
        if nth[target] > farthest[0]:
            farthest = (float(nth[target]), island, targets[target][0])
    failing.sort(key=lambda entry: (-entry[0], entry[1]))
    most = ", ".join(f"{island}: {count}" for count, island in failing[:3])
    most = f" (most short without {most}{' ...' if len(failing) > 3 else ''})" if failing else ""
    report.item(8, not failing,
                f"fix size {need} flops: {len(islands)} islands removed in turn, {len(failing)} leave "
                f"{int(short_targets.sum())} targets with fewer than {need} spare flip-flops within {reach:g} um"
                f"{most}; fewest {fewest[0]} "
                f"({fewest[2]} without {fewest[1]}), flip-flop {need} at worst {farthest[0]:.1f} um "
                f"({farthest[2]} without {farthest[1]})")


# ------------------------------------------------------------------------------
# Spare clock gates on the tree (release 4.0)
# ------------------------------------------------------------------------------
def gated_by_rule(plan, config, lef):
    """Clock gates that the rule puts on the pixel clock: those of the islands
    with no ungated sink of the clock (a cell on the clock port's net, macros
    and spares aside) within gate_clock_reach_um of the gate, on the layout
    that the plan was made from, with the nearest sink's distance (um)."""
    if "gate_clock_reach_um" not in config:
        return {}
    reach = float(config["gate_clock_reach_um"])
    layout = read_def(plan["layout"])
    units = layout["units"]
    port_nets = [net for net, entry in layout["nets"].items() if ("PIN", spare_taps.CLOCK) in entry["pins"]]
    if len(port_nets) != 1:
        raise ValueError(f"{plan['layout']}: {len(port_nets)} nets on the port {spare_taps.CLOCK}")
    sinks = []
    for cell, _pin in layout["nets"][port_nets[0]]["pins"]:
        if cell == "PIN" or cell.replace("\\", "").startswith(config["prefix"]):
            continue
        component = layout["components"][cell]
        if lef[component["master"]]["size"][1] > 10:
            continue
        sinks.append(centre(component, lef, units))
    if not sinks:
        raise ValueError(f"{plan['layout']}: no ungated sink of {spare_taps.CLOCK}")
    sinks = np.array(sinks)
    gated = {}
    for island in plan["islands"]:
        gates = [cell for cell in island["cells"] if cell["kind"] == "icg"]
        if len(gates) != 1:
            raise ValueError(f"{island['name']}: {len(gates)} clock gates in the plan")
        width, height = lef[gates[0]["master"]]["size"]
        x, y = gates[0]["x"] / units + width / 2, gates[0]["y"] / units + height / 2
        nearest = float(np.min(np.abs(sinks[:, 0] - x) + np.abs(sinks[:, 1] - y)))
        if nearest > reach:
            gated[gates[0]["name"]] = nearest
    return gated


def ungated_nets(layout, clock):
    """Nets of a clock's tree that no clock gate lies ahead of."""
    components = layout["components"]
    tree, sinks = clock_tree(layout, [clock])
    net_of = {(cell, pin): net for net, entry in layout["nets"].items() for cell, pin in entry["pins"]}
    ungated = set()
    pending = [net_of[("PIN", clock)]]
    while pending:
        net = pending.pop()
        if net in ungated:
            continue
        ungated.add(net)
        for cell, pin in sinks.get(net, []):
            pins = tree_cell(components[cell]["master"])
            if pins and pin == pins[0] and tree[cell]["kind"] != "gate" and tree[cell]["drives"]:
                pending.append(tree[cell]["drives"])
    return ungated


def check_gate_clocks(report, netlist, planned, spares, config, gated):
    """The spare clock gates that the rule names, and only those, have their
    clock pin on an ungated net of the pixel clock."""
    ungated = ungated_nets(netlist.layout, spare_taps.CLOCK)
    gates = [name for name in spares if planned[name]["kind"] == "icg"]
    clocked = {name for name in gates if netlist.net_of.get((name, "CLK")) in ungated}
    missing = sorted(set(gated) - clocked)
    extra = sorted(clocked - set(gated))
    named = sorted(gated, key=lambda name: -gated[name])
    report.item(7, bool(gates) and not missing and not extra,
                f"gate clocks: {len(clocked)} of {len(gates)} spare clock gates on an ungated net of "
                f"{spare_taps.CLOCK}, {len(gated)} by the rule (no ungated sink within "
                f"{float(config['gate_clock_reach_um']):g} um at placement, farthest "
                f"{max(gated.values(), default=0.0):.1f} um{sample(named)}), "
                f"{len(missing)} of them off the tree{sample(missing)}, {len(extra)} others on it{sample(extra)}")


def check_ties(report, netlist, planned, spares, config, gated=()):
    limit = config["tie_max_loads"]
    roles = config["flop_pins"]
    lef = netlist.lef
    wrong = []
    total = 0
    for name in spares:
        island = planned[name]["island"]
        master = netlist.layout["components"][name]["master"]
        if planned[name]["kind"] in ("tielo", "tiehi"):
            continue
        for pin in lef[master]["inputs"]:
            role = roles.get(pin) if planned[name]["kind"] == "flop" else None
            if role not in (None, "tie_high"):
                continue
            if name in gated and pin == "CLK":
                continue
            total += 1
            net = netlist.net_of.get((name, pin))
            tie = netlist.driver.get(net) if net else None
            want = config["tie_high"] if role == "tie_high" else config["tie_low"]
            if tie is None or tie[0] not in planned or planned[tie[0]]["island"] != island \
                    or netlist.layout["components"][tie[0]]["master"] != want:
                wrong.append(f"{name}/{pin} on {net or 'no net'}")
    on_tree = f", {len(gated)} clock gates' clock pins on the tree apart" if gated else ""
    report.item(5, total > 0 and not wrong,
                f"ties: {total - len(wrong)} of {total} tied spare inputs on a tie cell of their own island"
                f"{sample(wrong)}{on_tree}")

    loads = {}
    foreign = []
    for name in spares:
        if planned[name]["kind"] not in ("tielo", "tiehi"):
            continue
        for pin in lef[netlist.layout["components"][name]["master"]]["outputs"]:
            net = netlist.net_of.get((name, pin))
            if net is None:
                continue
            others = [(cell, other) for cell, other in netlist.pins(net) if (cell, other) != (name, pin)]
            loads[net] = len(others)
            foreign += [f"{net} drives {cell}" for cell, _other in others
                        if cell not in planned or planned[cell]["island"] != planned[name]["island"]]
    over = [net for net, count in loads.items() if count > limit]
    report.item(5, bool(loads) and not over and not foreign,
                f"tie loads: {len(loads)} tie nets, most loads {max(loads.values(), default=0)}, {len(over)} above "
                f"{limit}{sample(over)}, {len(foreign)} reaching beyond their island{sample(foreign)}")


def check_logic(report, netlist, planned, spares, gated=()):
    """Logic spares drive nothing and share no net with other cells."""
    lef = netlist.lef
    loaded = []
    shared = []
    count = 0
    for name in spares:
        if planned[name]["kind"] in ("flop", "tielo", "tiehi"):
            continue
        count += 1
        master = netlist.layout["components"][name]["master"]
        for pin in lef[master]["outputs"]:
            net = netlist.net_of.get((name, pin))
            if net and len(netlist.pins(net)) > 1:
                loaded.append(f"{name}/{pin}")
        for pin in lef[master]["inputs"]:
            # A clock gate that the rule puts on the tree shares its clock net
            # (check_gate_clocks).
            if name in gated and pin == "CLK":
                continue
            net = netlist.net_of.get((name, pin))
            if net and any(cell not in planned for cell, _pin in netlist.pins(net)):
                shared.append(f"{name}/{pin}")
    on_tree = f", {len(gated)} clock gates' clock pins on the tree apart" if gated else ""
    report.item(6, count > 0 and not loaded and not shared,
                f"logic spares: {count}, {len(loaded)} outputs loaded{sample(loaded)}, {len(shared)} inputs on a "
                f"net with other cells{sample(shared)}{on_tree}")


def check_unclocked_flops(report, netlist, planned, spares, config):
    """Spare flip-flops held unclocked: clock tied low in the island, output open."""
    flops = [name for name in spares if planned[name]["kind"] == "flop"]
    wrong = []
    for name in flops:
        net = netlist.net_of.get((name, "CLK"))
        tie = netlist.driver.get(net) if net else None
        output = netlist.net_of.get((name, "Q"))
        if tie is None or tie[0] not in planned or planned[tie[0]]["island"] != planned[name]["island"] \
                or netlist.layout["components"][tie[0]]["master"] != config["tie_low"] \
                or (output and netlist.sinks(output)):
            wrong.append(name)
    report.item(7, bool(flops) and not wrong,
                f"flop clocks: {len(flops) - len(wrong)} of {len(flops)} spare flip-flops held unclocked, "
                f"clock tied low in their island and output open{sample(wrong)}")


def check_flops(report, netlist, planned, spares, config):
    if "clock" not in config["flop_pins"].values():
        check_unclocked_flops(report, netlist, planned, spares, config)
        return
    roles = {role: pin for pin, role in config["flop_pins"].items()}
    flops = [name for name in spares if planned[name]["kind"] == "flop"]
    clock, enable, chain = [], [], []
    for name in flops:
        source = netlist.source(netlist.net_of.get((name, roles["clock"])))
        if source[:2] != ("PIN", "pclk") or source[2]:
            clock.append(name)
        source = netlist.source(netlist.net_of.get((name, roles["scan_enable"])))
        if source[:2] != ("PIN", "scan_en") or source[2]:
            enable.append(name)
        cell, pin, inverted = netlist.source(netlist.net_of.get((name, roles["chain"])))
        before_ok = not inverted and (
            (cell == "PIN" and pin.startswith("scan_in[")) or
            (cell is not None and cell != "PIN" and REGISTER.match(netlist.layout["components"][cell]["master"])
             and pin == "Q"))
        output = netlist.net_of.get((name, "Q"))
        sinks = netlist.sinks(output) if output else []
        after_ok = len(sinks) == 1 and (
            (sinks[0][0] == "PIN" and sinks[0][1].startswith("scan_out[")) or
            (sinks[0][0] != "PIN" and sinks[0][1] == roles["chain"]
             and REGISTER.match(netlist.layout["components"][sinks[0][0]]["master"])))
        if not (before_ok and after_ok):
            chain.append(name)
    report.item(7, bool(flops) and not clock,
                f"flop clocks: {len(flops) - len(clock)} of {len(flops)} spare flip-flops on the pclk tree{sample(clock)}")
    report.item(7, bool(flops) and not enable,
                f"flop scan enables: {len(flops) - len(enable)} of {len(flops)} from scan_en{sample(enable)}")
    report.item(7, bool(flops) and not chain,
                f"flop chain links: {len(flops) - len(chain)} of {len(flops)} between a register or scan_in and the "
                f"scan input of a register or scan_out alone{sample(chain)}")


def check_taps(report, layout, lef, plan, taps_path, reach, fanout):
    """Each island has the leaf net that its tap table names, still an ungated
    leaf of the pixel clock within reach and with a free load."""
    named = {entry["island"]: entry for entry in json.loads(Path(taps_path).read_text())["islands"]}
    leaves = spare_taps.leaf_nets(layout, lef, spare_taps.pin_capacitances(spare_taps.LIBERTY), spare_taps.CLOCK,
                                  fanout, spare_taps.WIRE_FF_PER_UM)
    failing = []
    chosen = []
    for island in plan["islands"]:
        name = island["name"]
        tap = named.get(name, {}).get("tap")
        candidates = spare_taps.candidates_of(island, leaves, reach, spare_taps.WIRE_FF_PER_UM)
        found = next((candidate for candidate in candidates if tap and candidate["net"] == tap["net"]), None)
        if found is not None and found["free"] > 0:
            chosen.append((found["free"], found["distance_um"], name))
            continue
        best = next((candidate["net"] for candidate in candidates if candidate["free"] > 0), "none")
        why = ("not in the table" if name not in named else "none named" if tap is None
               else f"{tap['net']} {'full' if found else 'not an ungated leaf within reach'}")
        failing.append(f"{name}: {why}, free now {best}")
    report.note(9, f"taps: {len(leaves)} ungated leaf nets of {spare_taps.CLOCK}, "
                   f"{sum(entry['free_fanout'] > 0 for entry in leaves.values())} below the fanout of {fanout}")
    detail = ""
    if chosen:
        fewest = min(chosen)
        farthest = max(chosen, key=lambda entry: entry[1])
        detail = (f"; fewest free {fewest[0]} ({fewest[2]}), farthest {farthest[1]:.1f} um ({farthest[2]})")
    report.item(9, not failing,
                f"taps: {len(chosen)} of {len(plan['islands'])} islands with their named leaf net within "
                f"{reach:g} um and a free load{detail}{sample(failing)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout of release 2.0 or 3.0 with spares")
    parser.add_argument("--config", required=True, help="flow/spares_140.json or flow/spares_compact.json")
    parser.add_argument("--plan", required=True, help="plan.json of scripts/spare_plan_140.py")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--out", type=Path, required=True, help="folder for the report file")
    parser.add_argument("--taps", type=Path, help="taps.json of scripts/spare_taps.py, for the leaf net of each island")
    parser.add_argument("--tap-reach", type=float, default=200.0, help="reach of a tap from the island's centre, um")
    parser.add_argument("--tap-fanout", type=int, default=8, help="fanout limit of a clock net")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report = Report()

    try:
        config = json.loads(Path(args.config).read_text())
        plan = json.loads(Path(args.plan).read_text())
        lef = read_lef(args.lef) | read_lef(args.macro_lef)
        layout = read_def(args.def_path)
        unknown = {component["master"] for component in layout["components"].values()} - set(lef)
        if unknown:
            raise ValueError(f"cells missing from the LEF: {sample(unknown)}")
        netlist = Netlist(layout, lef)
        prefix = config["prefix"]
        spares = [name for name in layout["components"] if name.replace("\\", "").startswith(prefix)]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.item(0, False, f"read: {error}")
        return report.finish(args.out)
    report.item(0, True, f"read: {len(layout['components'])} components, {len(layout['nets'])} nets, "
                         f"{len(spares)} spares, {len(plan['islands'])} planned islands")

    try:
        planned = check_plan(report, config, plan, layout, spares)
        targets = targets_of(report, layout, lef, netlist, plan, prefix)
        islands, table = distances(targets, layout, lef, planned, spares, config)
        check_reach(report, targets, islands, table, config["reach_um"])
        check_removal(report, targets, islands, table, config["reach_um"])
        if "fix_flops" in config:
            check_fix_size(report, targets, layout, lef, planned, spares, config)
        gated = gated_by_rule(plan, config, lef)
        check_ties(report, netlist, planned, spares, config, gated)
        check_logic(report, netlist, planned, spares, gated)
        check_flops(report, netlist, planned, spares, config)
        if "gate_clock_reach_um" in config:
            check_gate_clocks(report, netlist, planned, spares, config, gated)
        if args.taps:
            check_taps(report, layout, lef, plan, args.taps, args.tap_reach, args.tap_fanout)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.item(0, False, f"check stopped: {error}")
    return report.finish(args.out)


if __name__ == "__main__":
    sys.exit(main())
