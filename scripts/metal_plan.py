#!/usr/bin/env python3
# ==============================================================================
# metal_plan.py: spare gates and logic nets of the FRAME_LONG fix
# ==============================================================================
"""Plan of the release 1.3 metal-only fix on the routed release 1.2 layout
(doc/plan.rst section 12).

The fix reuses signals that the layout already computes. Each is found by
function, not by name: every net's value is simulated over biased random
states of the registers that it depends on, and compared with the signal as
the RTL defines it. Each gate of the fix then takes a spare of its kind in the
island nearest the pins that it joins, keeping at least one load on every
tie net. The clock tap, reset, scan enable and chain link are chosen by the
layout stage, which has the clock tree at hand.

Writes the plan as JSON and as a Tcl dictionary for flow/metal.tcl.
"""

import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eco_patch  # noqa: E402
from eco_patch import MASK, PATTERNS, Design, Library, PatchError, plain  # noqa: E402

MAX_FANOUT = 8
SEED = 2026

# ------------------------------------------------------------------------------
# Register states
# ------------------------------------------------------------------------------
# Registers that the wanted signals depend on, with the widths and the
# values that each pattern draws from. Values that make a compare true are
# drawn often, so that a 4,096-pattern signature tells the signals apart.
STATE_TYPES = {"IDLE": 0, "LINE": 1, "GAP": 2, "FLUSH": 3, "TAIL": 4}
REGISTERS = {
    "u_stream.state":             3,
    "u_stream.column":            10,
    "u_stream.last_column":       10,
    "u_stream.since_pair":        2,
    "u_stream.line_half":         1,
    "u_stream.row":               12,
    "u_stream.input_valid":       1,
    "u_regport.access_address":   8,
    "u_regport.access_write":     1,
    "u_regport.acknowledge":      1,
    "u_regport.release_count":    4,
    "u_regport.u_request_sync.stage_2": 1,
    "u_regport.access_write_data": 13,
}


def draw(rng):
    state = {}
    state["u_stream.state"] = rng.choice([0, 1, 1, 1, 2, 3, 4, rng.randrange(8)])
    state["u_stream.last_column"] = rng.randrange(1024)
    state["u_stream.column"] = rng.choice([0, state["u_stream.last_column"], rng.randrange(1024)])
    state["u_stream.since_pair"] = rng.randrange(4)
    state["u_stream.line_half"] = rng.randrange(2)
    state["u_stream.row"] = rng.choice([0, 0xFFF, 0xFFE, rng.randrange(4096)])
    state["u_stream.input_valid"] = rng.randrange(2)
    state["u_regport.access_address"] = rng.choice([3, 3, 1, 0x43, 0x83, 0x13, 7, 2, rng.randrange(256)])
    state["u_regport.access_write"] = rng.randrange(2)
    state["u_regport.acknowledge"] = rng.choice([0, 0, 1])
    state["u_regport.release_count"] = rng.choice([15, 15, 15, rng.randrange(16)])
    state["u_regport.u_request_sync.stage_2"] = rng.choice([1, 1, 0])
    state["u_regport.access_write_data"] = rng.randrange(1 << 13)
    return state


# ------------------------------------------------------------------------------
# Signals of the RTL
# ------------------------------------------------------------------------------
def line_done(s):
    row_zero = s["u_stream.row"] == 0
    column = s["u_stream.column"]
    since_pair = s["u_stream.since_pair"]
    cadence_slot = since_pair == (2 if s["u_stream.line_half"] else 1)
    end_slot = since_pair == 2 if column == 0 else cadence_slot
    line_short = column == 0 if row_zero else column != s["u_stream.last_column"]
    return (not s["u_stream.input_valid"]) and s["u_stream.state"] == STATE_TYPES["LINE"] \
        and end_slot and not line_short


def access_valid(s):
    return s["u_regport.u_request_sync.stage_2"] and not s["u_regport.acknowledge"] \
        and s["u_regport.release_count"] == 15


def status_write(s):
    return access_valid(s) and s["u_regport.access_write"] and s["u_regport.access_address"] == 0x03


# Name, function and the polarity that the fix's gates take
SIGNALS = [
    ("line_done_n",      lambda s: not line_done(s)),
    ("row_full",         lambda s: s["u_stream.row"] == 0xFFF),
    ("status_write_n",   lambda s: not status_write(s)),
    ("write_data_6_n",   lambda s: not (s["u_regport.access_write_data"] >> 6) & 1),
    ("status_select",    lambda s: s["u_regport.access_address"] == 0x03),
]

# ------------------------------------------------------------------------------
# Gates of the fix
# ------------------------------------------------------------------------------
# STATUS bit 6 is loaded with the set term whenever its clock gate opens, so a
# set in the clearing cycle wins. The gate opens on the set term, on the clear
# term (a STATUS write with bit 6) and in reset, like the design's other gates.
# The OAI gives clear or reset from the inverted strobe, the inverted write
# data and the pixel reset; the multiplexer ORs the set term in (its select is
# its own A1 input). The read term is ORed into the held read data of bit 6.
# The pixel reset is an input of the layout stage, which traces it on the
# clock tree's side of the database.
PIXEL_RESET = "pixel_reset"
GATES = [
    ("row_full_inv",  "inv",  {"A": "row_full"},                                  ("Y", "frame_long_row_full_n")),
    ("set",           "nor",  {"A": "line_done_n", "B": "frame_long_row_full_n"}, ("Y", "frame_long_set")),
    ("clear",         "oai",  {"A1": "status_write_n", "A2": "write_data_6_n", "B1": PIXEL_RESET},
                              ("Y", "frame_long_clear")),
    ("enable",        "mux",  {"A0": "frame_long_set", "A1": "frame_long_clear", "S": "frame_long_clear"},
                              ("X", "frame_long_enable")),
    ("gate",          "icg",  {"GATE": "frame_long_enable"},                      ("GCLK", "frame_long_clk")),
    ("status",        "flop", {"D": "frame_long_set", "CLK": "frame_long_clk"},   ("Q", "u_settings.frame_long_status")),
    ("read_aoi",      "aoi",  {"A1": "status_select", "A2": "u_settings.frame_long_status", "B1": "read_data_6"},
                              ("Y", "frame_long_read_n")),
    ("read_inv",      "inv",  {"A": "frame_long_read_n"},                         ("Y", "frame_long_read")),
]
FUNCTIONS = {
    "row_full_inv": "row count not full (4,095)",
    "set":          "FRAME_LONG set: line done with the row count full",
    "clear":        "FRAME_LONG clear (STATUS write with bit 6) or reset",
    "enable":       "clock gate enable: set, clear or reset",
    "gate":         "clock gate of STATUS bit 6",
    "status":       "STATUS bit 6 register",
    "read_aoi":     "read term of STATUS bit 6 with the held read data",
    "read_inv":     "held read data bit 6",
}
# The held read register whose data input the fix takes over
READ_REGISTER = "u_regport.read_data_held[6]"
# A register that pclk_rst_n resets, whose reset source the new register shares
RESET_REFERENCE = "u_settings.status[0]"
READ_PIN = "D"


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_layout(path, library):
    """Components, places and connections of the routed DEF. Tie-high spares
    are unconnected, so a tie cell without an output net is skipped."""
    design = Design(library)
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    members = {}
    for match in component.finditer(components):
        name, master, rest = match.groups()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        members[name] = master
        found = place.search(rest)
        if found:
            design.places[name] = (int(found.group(1)) / units, int(found.group(2)) / units)

    pins_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", pins_section, re.M | re.S):
        port, net, rest = match.groups()
        if re.search(r"\+\s+DIRECTION\s+INPUT", rest):
            design.inputs[net] = port
        else:
            design.outputs[plain(port)] = net

    connections = defaultdict(dict)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
        net, body = match.groups()
        body = body.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if inst != "PIN":
                connections[inst][pin] = net

    for name, master in members.items():
        pins = connections.get(name, {})
        design.add_instance(name, master, pins)
        if master == "sg13g2_tiehi" and "L_HI" in pins:
            design.constants[pins["L_HI"]] = MASK
        elif master == "sg13g2_tielo" and "L_LO" in pins:
            design.constants[pins["L_LO"]] = 0
    return design


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------
def register_signatures():
    rng = random.Random(SEED)
    states = [draw(rng) for _ in range(PATTERNS)]
    signatures = {}
    for register, width in REGISTERS.items():
        for bit in range(width):
            value = 0
            for index, state in enumerate(states):
                if (state[register] >> bit) & 1:
                    value |= 1 << index
            signatures[(register, bit)] = value
    return states, signatures


def wanted(states, function):
    value = 0
    for index, state in enumerate(states):
        if function(state):
            value |= 1 << index
    return value


REGISTER_NAME = re.compile(r"^register:(.+?)(?:\[(\d+)\])?\$_")


def find_signals(design, states, signatures):
    """Nets with each wanted function, and whether their polarity is the
    wanted one or its complement."""
    plain_variable = eco_patch.variable

    def variable(key):
        match = REGISTER_NAME.match(key)
        if match and match.group(1) in REGISTERS:
            return signatures[(match.group(1), int(match.group(2) or 0))]
        return plain_variable(key)

    eco_patch.variable = variable
    try:
        targets = {name: wanted(states, function) for name, function in SIGNALS}
        for name, value in targets.items():
            if value in (0, MASK):
                raise PatchError(f"the patterns never vary {name}")
        found = defaultdict(list)
        for net in list(design.driver):
            value = design.value(net)
            for name, target in targets.items():
                if value == target:
                    found[name].append((net, True))
                elif value == (~target & MASK):
                    found[name].append((net, False))
    finally:
        eco_patch.variable = plain_variable
    return found


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Spares:
    def __init__(self, plan, design):
        self.design = design
        self.islands = {}
        self.kind = {}
        self.tie_loads = defaultdict(set)
        self.tie_of = defaultdict(set)
        for island in plan["islands"]:
            cells = [cell for cell in island["cells"] if cell["kind"] not in ("tielo", "tiehi")]
            self.islands[island["name"]] = {
                "place": (island["x_um"], island["y_um"]),
                "cells": [cell["name"] for cell in cells],
            }
            for cell in cells:
                self.kind[cell["name"]] = cell["kind"]
            for tie in island["ties"]:
                for cell, pin in tie["loads"]:
                    self.tie_loads[tie["net"]].add((cell, pin))
                    self.tie_of[cell].add(tie["net"])
        self.used = set()

    def take(self, kind, point):
        """The free spare of this kind in the island nearest the point whose
        use leaves every tie net of the island with a load."""
        order = sorted(self.islands.items(), key=lambda item: (distance(item[1]["place"], point), item[0]))
        for island, entry in order:
            for cell in entry["cells"]:
                if self.kind[cell] != kind or cell in self.used:
                    continue
                if all(self.keeps_load(net, cell) for net in self.tie_of[cell]):
                    self.used.add(cell)
                    return island, cell
        raise PatchError(f"no free spare of kind {kind}")

    def keeps_load(self, net, cell):
        left = {load for load in self.tie_loads[net] if load[0] != cell and load[0] not in self.used}
        return bool(left)


def wire_length(gates, places, fixed):
    """Half-perimeter length of every net that the fix joins, each logic net
    counted from its driver."""
    pins = defaultdict(list)
    for (role, kind, inputs, (output_pin, output_net)), place in zip(gates, places):
        for signal in inputs.values():
            pins[signal].append(place)
        pins[output_net].append(place)
        if role == "read_inv":
            pins[output_net].append(fixed["read_register"])
    total = 0.0
    for signal, points in pins.items():
        if signal in fixed:
            points = points + [fixed[signal]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        total += max(xs) - min(xs) + max(ys) - min(ys)
    return total


def place_gates(spares, fixed, nearest=4):
    """Every gate in one of the islands nearest the fixed ends, in the
    assignment with the least wire that leaves each tie net a load."""
    centre = centroid(list(fixed.values()))
    islands = sorted(spares.islands, key=lambda name: (distance(spares.islands[name]["place"], centre), name))
    islands = islands[:nearest]
    best = None

    def search(index, assignment, places):
        nonlocal best
        if index == len(GATES):
            length = wire_length(GATES, places, fixed)
            if best is None or length < best[0]:
                best = (length, list(assignment))
            return
        kind = GATES[index][1]
        for island in islands:
            for cell in spares.islands[island]["cells"]:
                if spares.kind[cell] != kind or cell in spares.used:
                    continue
                if not all(spares.keeps_load(net, cell) for net in spares.tie_of[cell]):
                    continue
                spares.used.add(cell)
                assignment.append((island, cell))
                places.append(spares.design.places[cell])
                search(index + 1, assignment, places)
                places.pop()
                assignment.pop()
                spares.used.discard(cell)
                break

    search(0, [], [])
    if best is None:
        raise PatchError("no assignment of spares serves the fix")
    for island, cell in best[1]:
        spares.used.add(cell)
    print(f"spares: {best[0]:.1f} um of wire between the fix's pins (half perimeters)")
    return best[1]


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
def driver_place(design, net):
    name, _ = design.driver[net]
    return design.places[name]


def tcl_word(value):
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", value):
        return value
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of release 1.2")
    parser.add_argument("--spares", required=True, help="spare plan of release 1.2 (JSON)")
    parser.add_argument("--out", required=True, help="plan as JSON")
    parser.add_argument("--tcl", required=True, help="plan as a Tcl dictionary")
    parser.add_argument("--lib", action="append", help="Liberty files (default: the kit's slow corner)")
    args = parser.parse_args()

    library = Library(args.lib)
    design = read_layout(args.layout, library)
    spare_plan = json.loads(Path(args.spares).read_text())

    # Logic nets by function
    states, signatures = register_signatures()
    found = find_signals(design, states, signatures)
    nets = {}
    candidates = {}
    for name, _ in SIGNALS:
        usable = [net for net, same in found.get(name, []) if same
                  and len(design.loads[net]) < MAX_FANOUT and not plain(net).startswith("spare_")]
        if not usable:
            seen = ", ".join(f"{net}{'' if same else ' (inverted)'}" for net, same in found.get(name, []))
            raise PatchError(f"no net with a free load computes {name}; seen: {seen or 'none'}")
        candidates[name] = usable

    read_register = next((inst for inst in design.masters if plain(inst).startswith(READ_REGISTER + "$")), None)
    if read_register is None:
        raise PatchError(f"{READ_REGISTER} is not in the layout")
    read_net = design.pins[read_register].get(READ_PIN)
    if read_net is None:
        raise PatchError(f"{read_register}/{READ_PIN} is unconnected")
    read_place = design.places[read_register]
    reset_reference = next((inst for inst in design.masters if plain(inst).startswith(RESET_REFERENCE + "$")), None)
    if reset_reference is None:
        raise PatchError(f"{RESET_REFERENCE} is not in the layout")

    # Fixed ends: the drivers of the logic nets and the read register
    for name in candidates:
        anchor = centroid([driver_place(design, net) for name2 in candidates for net in candidates[name2][:1]])
        nets[name] = min(candidates[name], key=lambda net: distance(driver_place(design, net), anchor))
    fixed = {name: driver_place(design, net) for name, net in nets.items()}
    fixed["read_data_6"] = driver_place(design, read_net)
    fixed["read_register"] = read_place

    # Spares: the assignment to nearby islands with the least wire
    spares = Spares(spare_plan, design)
    assignment = place_gates(spares, fixed)
    chosen = []
    for (role, kind, inputs, (output_pin, output_net)), (island, cell) in zip(GATES, assignment):
        pins = {}
        for pin, signal in inputs.items():
            if signal in nets:
                pins[pin] = nets[signal]
            elif signal == "read_data_6":
                pins[pin] = read_net
            elif signal == PIXEL_RESET:
                pins[pin] = "@" + PIXEL_RESET
            else:
                pins[pin] = signal
        pins[output_pin] = output_net
        chosen.append({
            "role": role,
            "cell": cell,
            "island": island,
            "kind": kind,
            "master": design.masters[cell],
            "function": FUNCTIONS[role],
            "pins": pins,
            "place_um": list(design.places[cell]),
        })

    plan = {
        "generated_by": "scripts/metal_plan.py",
        "layout": args.layout,
        "signals": {name: {"net": nets[name], "driver": list(design.driver[nets[name]]),
                           "loads": len(design.loads[nets[name]])} for name in nets},
        "read_register": {"instance": read_register, "pin": READ_PIN, "net": read_net},
        "used": chosen,
    }
    Path(args.out).write_text(json.dumps(plan, indent=2) + "\n")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/metal_plan.py from " + args.layout + "\n")
        handle.write(f"set metal_read_register {tcl_word(read_register)}\n")
        handle.write(f"set metal_read_pin {READ_PIN}\n")
        handle.write(f"set metal_read_net {GATES[-1][3][1]}\n")
        handle.write(f"set metal_reset_reference {tcl_word(reset_reference)}\n")
        handle.write("set metal_gates {\n")
        for entry in chosen:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in entry["pins"].items())
            handle.write(f"    {{{entry['role']} {entry['cell']} {{{pins}}}}}\n")
        handle.write("}\n")

    for entry in chosen:
        pins = ", ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
        print(f"{entry['role']:<13} {entry['cell']:<16} {entry['island']}  {pins}")
    for name in nets:
        print(f"signal {name:<16} {nets[name]} ({len(design.loads[nets[name]])} loads)")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"metal_plan: {error}")
