#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py: functional patch from the new netlist onto the routed layout
# ==============================================================================
"""Compare the routed layout's logic with a new synthesized netlist and write
the patch that makes the layout match it.

Every register, clock gate, macro input and output port of the new netlist is
an end point. An end point whose input function differs from the layout's, or
that the layout lacks, gets the fan-in cone of the new netlist copied in. The
copy stops at each net whose function the layout already has: register
outputs and ports are matched by name, and gates by a signature of random
simulation over those names. The patch is checked afterwards by equivalence
against the RTL and by sign-off, so a signature only chooses where the copy
stops.
"""

import argparse
import hashlib
import json
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty  # noqa: E402
import netlist as verilog  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
MAX_FANOUT = 8
SCAN_PINS = ("SCD", "SCE")


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
def plain(name):
    """A name without the layout's escapes, as the netlist reader gives it."""
    return name.replace("\\", "")


def layout_name(name):
    """A netlist name as the layout database stores it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def variable(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
def direction(cell, pin):
    """A pin's direction, a bus bit taking its bus's."""
    found = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
    return found.strip() if found else None


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return lambda values: 0
    if expression.strip() == "1":
        return lambda values: MASK
    code = compile(expression, text, "eval")
    return lambda values: eval(code, {}, values) & MASK


class Library:
    def __init__(self, paths):
        self.cells = liberty.read(paths)
        self.functions = {}

    def cell(self, name):
        if name not in self.cells:
            raise PatchError(f"cell {name} is not in the Liberty files")
        return self.cells[name]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.cell(cell).functions.get(pin)
            if text is None:
                raise PatchError(f"{cell}.{pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def kind(self, cell):
        entry = self.cell(cell)
        if entry.clock_gate:
            return "gate"
        if entry.sequential == "ff":
            return "flop"
        if entry.sequential:
            return "latch"
        if cell.startswith("RM_"):
            return "macro"
        if not entry.outputs:
            return "physical"
        return "logic"


# ------------------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------------------
class Design:
    """Instances with their pins' nets, the driver of each net, and ports."""

    def __init__(self, library):
        self.library = library
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.constants = {}
        self.places = {}
        self.signatures = {}

    def add_instance(self, name, master, pins):
        self.masters[name] = master
        self.pins[name] = pins
        cell = self.library.cell(master)
        for pin, net in pins.items():
            if net is None:
                continue
            kind = direction(cell, pin)
            if kind == "output":
                if net in self.driver:
                    raise PatchError(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            elif kind == "input":
                self.loads[net].append((name, pin))

    def kind(self, name):
        return self.library.kind(self.masters[name])

    def value(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            pending = []
            source = self.source(current, pending)
            if pending:
                stack.extend(pending)
                continue
            self.signatures[current] = source
            stack.pop()
        return self.signatures[net]

    def source(self, net, pending):
        if net in self.constants:
            return self.constants[net]
        if net in self.inputs:
            return variable("port:" + plain(self.inputs[net]))
        if net not in self.driver:
            return variable("open:" + plain(net))
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "flop":
            value = variable("register:" + plain(name))
            return (~value & MASK) if pin == "Q_N" else value
        if kind in ("latch", "gate", "macro"):
            return variable(f"{kind}:{plain(name)}/{pin}")
        master = self.masters[name]
        values = {}
        for input_pin in self.library.cell(master).inputs:
            input_net = self.pins[name].get(input_pin)
            if input_net is None:
                values[input_pin] = 0
            elif input_net in self.signatures:
                values[input_pin] = self.signatures[input_net]
            else:
                pending.append(input_net)
        if pending:
            return None
        return self.library.function(master, pin)(values)


def read_layout(path, library):
    """The routed layout's DEF: components, places and net connections."""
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
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest).group(1)
        if direction == "INPUT":
            design.inputs[net] = port
        else:
            design.outputs[plain(port)] = net

    connections = defaultdict(dict)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    statement = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for match in statement.finditer(nets):
        net, body = match.groups()
        body = body.split("+", 1)[0]
        for inst, pin in pair.findall(body):
            if inst == "PIN":
                continue
            connections[inst][pin] = net

    for name, master in members.items():
        design.add_instance(name, master, connections.get(name, {}))
        if master == "sg13g2_tiehi":
            design.constants[connections[name]["L_HI"]] = MASK
        elif master == "sg13g2_tielo":
            design.constants[connections[name]["L_LO"]] = 0
    return design


def read_netlist(path, library):
    """The new synthesized netlist, flat, with assign aliases resolved."""
    parsed = verilog.read(path)
    aliases = parsed.aliases()

    def resolve(bit):
        return aliases.get(bit, bit)

    design = Design(library)
    for name, (direction, bits) in parsed.ports.items():
        for bit in bits:
            if direction == "input":
                design.inputs[resolve(bit)] = bit
            else:
                design.outputs[bit] = resolve(bit)
    for instance in parsed.instances.values():
        pins = {}
        for pin, bits in instance.pins.items():
            if len(bits) > 1:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = resolve(bit)
            else:
                pins[pin] = resolve(bits[0]) if bits else None
        design.add_instance(instance.name, instance.cell, pins)
    for bit in ("1'b0", "1'b1"):
        design.constants[resolve(bit)] = 0 if bit.endswith("0") else MASK
    return design


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
class Patch:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.by_signature = defaultdict(list)
        for net in list(old.driver) + list(old.inputs) + list(old.constants):
            if self.old_usable(net):
                self.by_signature[old.value(net)].append(net)
        self.copied = {}
        self.cells = []
        self.nets = {}
        self.extra_loads = defaultdict(int)
        self.room = {}
        self.pending = []

    def old_usable(self, net):
        """A net that new logic may load: a data net, not a clock or scan link."""
        if net in self.old.driver:
            name, pin = self.old.driver[net]
            if self.old.kind(name) in ("gate", "physical"):
                return False
            if self.old.masters[name].startswith(("sg13g2_dlygate", "sg13g2_antenna")):
                return False
        for name, pin in self.old.loads.get(net, []):
            if pin == "CLK":
                return False
        return True

    def fanout(self, net):
        loads = [pin for pin in self.old.loads.get(net, [])
                 if not self.old.masters[pin[0]].startswith("sg13g2_antenna")]
        return len(loads) + self.extra_loads[net]

    def distance(self, net, near):
        """From the net's driver to the new logic; a port's net comes last."""
        if near is None:
            return 0.0
        if net not in self.old.driver:
            return math.inf
        place = self.old.places.get(self.old.driver[net][0])
        if place is None:
            return math.inf
        return math.hypot(place[0] - near[0], place[1] - near[1])

    def candidates(self, signature):
        return [net for net in self.by_signature.get(signature, []) if self.fanout(net) < MAX_FANOUT]

    def existing(self, new_net):
        """A layout net of the same function with room for one more load."""
        signature = self.new.value(new_net)
        if signature in (0, MASK) and new_net not in self.new.constants:
            # A net that only looks constant over the patterns is copied.
            return None
        if signature not in self.room:
            self.room[signature] = sum(MAX_FANOUT - self.fanout(net) for net in self.candidates(signature))
        if self.room[signature] <= 0:
            return None
        self.room[signature] -= 1
        return signature

    def reference(self, new_net, near):
        """The patch's source for a new net: a layout net or a copied one.
        A layout net is chosen later, once the copied gates have places."""
        if new_net in self.nets:
            return self.nets[new_net]
        if new_net in self.new.driver:
            name, pin = self.new.driver[new_net]
            if self.new.kind(name) in ("flop", "gate") and layout_name(name) not in self.old.masters:
                register = re.sub(r"\$_DFF.*$", "", name) if self.new.kind(name) == "flop" else new_net
                self.nets[new_net] = {"new": layout_name(register)}
                return self.nets[new_net]
        signature = self.existing(new_net)
        if signature is not None:
            placeholder = {"old": None}
            self.pending.append((placeholder, signature, near))
            return placeholder
        if new_net not in self.new.driver:
            raise PatchError(f"net {new_net} of the new netlist has no driver and no match")
        name, pin = self.new.driver[new_net]
        if self.new.kind(name) != "logic":
            raise PatchError(f"{name} ({self.new.masters[name]}) drives {new_net} but the layout lacks it")
        cell_name = f"eco_cell_{len(self.cells) + 1}"
        net_name = f"eco_net_{len(self.cells) + 1}"
        self.nets[new_net] = {"new": net_name}
        entry = {"name": cell_name, "master": self.new.masters[name], "pins": {}, "near": near}
        self.cells.append(entry)
        for input_pin in self.new.library.cell(self.new.masters[name]).inputs:
            input_net = self.new.pins[name].get(input_pin)
            entry["pins"][input_pin] = self.reference(input_net, near)
        entry["pins"][pin] = {"new": net_name}
        return self.nets[new_net]


def settle(patch, endpoints):
    """Places for the copied gates, and the layout net of each reference.

    A copied gate sits at the mean of what it connects: the drivers of layout
    nets that have one source only, the gates it feeds and is fed by, and the
    changed register. Each reference then takes, of the nets with its
    function, the one nearest the gate that loads it."""
    old = patch.old
    cells = patch.cells
    driver_of = {}
    for index, cell in enumerate(cells):
        for pin, reference in cell["pins"].items():
            if pin in ("X", "Y") and "new" in reference:
                driver_of[reference["new"]] = index
    anchors = [[] for _ in cells]
    links = [set() for _ in cells]
    for index, cell in enumerate(cells):
        for pin, reference in cell["pins"].items():
            if pin in ("X", "Y"):
                continue
            if "new" in reference and reference["new"] in driver_of:
                links[index].add(driver_of[reference["new"]])
                links[driver_of[reference["new"]]].add(index)
    for placeholder, signature, near in patch.pending:
        nets = patch.by_signature[signature]
        if len(nets) == 1 and nets[0] in old.driver:
            place = old.places.get(old.driver[nets[0]][0])
            placeholder["anchor"] = place
    for index, cell in enumerate(cells):
        for pin, reference in cell["pins"].items():
            if pin not in ("X", "Y") and reference.get("anchor"):
                anchors[index].append(reference["anchor"])
    for endpoint in endpoints:
        reference = endpoint["net"]
        if "new" in reference and reference["new"] in driver_of:
            place = old.places.get(endpoint["inst"])
            if place:
                anchors[driver_of[reference["new"]]].append(place)

    places = [tuple(cell["near"]) if cell["near"] else (0.0, 0.0) for cell in cells]
    for _ in range(30):
        moved = []
        for index in range(len(cells)):
            points = anchors[index] + [places[other] for other in links[index]]
            if points:
                moved.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
            else:
                moved.append(places[index])
        places = moved
    for index, cell in enumerate(cells):
        cell["near"] = [round(places[index][0], 2), round(places[index][1], 2)]

    consumer = {}
    for index, cell in enumerate(cells):
        for pin, reference in cell["pins"].items():
            if pin not in ("X", "Y") and "new" not in reference:
                consumer[id(reference)] = places[index]
    for placeholder, signature, near in patch.pending:
        where = consumer.get(id(placeholder), near)
        nets = [net for net in patch.by_signature[signature] if patch.fanout(net) < MAX_FANOUT]
        if not nets:
            raise PatchError("a layout net ran out of room for loads")
        chosen = min(nets, key=lambda net: (patch.distance(net, where), net))
        patch.extra_loads[chosen] += 1
        placeholder["old"] = chosen
        placeholder.pop("anchor", None)


def tcl_word(value):
    """A value as one word of a Tcl list: dicts and lists nest in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.3f}"
    text = str(value)
    if "{" in text or "}" in text or text.endswith("\\"):
        raise PatchError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def end_points(design):
    """Register, clock gate and macro input pins, and output ports."""
    points = []
    for name in sorted(design.masters):
        kind = design.kind(name)
        if kind not in ("flop", "latch", "gate", "macro"):
            continue
        cell = design.library.cell(design.masters[name])
        for pin in sorted(design.pins[name]):
            if direction(cell, pin) != "input":
                continue
            if pin in SCAN_PINS and kind == "flop":
                continue
            if pin in cell.clock_pins or pin == "CLK":
                continue
            points.append((name, pin))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed DEF of the start layout")
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--out", required=True, help="patch as a Tcl dictionary")
    parser.add_argument("--json", help="the same patch as JSON, for reading")
    parser.add_argument("--lib", action="append", help="Liberty files (default: the kit's slow corner)")
    args = parser.parse_args()

    library = Library(args.lib)
    old = read_layout(args.layout, library)
    new = read_netlist(args.netlist, library)
    old_by_plain = {plain(name): name for name in old.masters}

    patch = Patch(old, new)
    changed = []
    added_flops = []
    added_gates = []
    for name, pin in end_points(new):
        kind = new.kind(name)
        net = new.pins[name].get(pin)
        old_name = old_by_plain.get(name)
        if old_name is None:
            if kind == "flop":
                if name not in added_flops:
                    added_flops.append(name)
            elif kind == "gate":
                if name not in added_gates:
                    added_gates.append(name)
            else:
                raise PatchError(f"{name} ({kind}) is new, which the patch does not handle")
            continue
        old_net = old.pins[old_name].get(pin)
        new_value = new.value(net) if net is not None else 0
        old_value = old.value(old_net) if old_net is not None else 0
        if new_value != old_value:
            changed.append((name, old_name, pin, net))

    for port, net in new.outputs.items():
        if port.startswith("scan_out"):
            continue
        old_net = old.outputs.get(port)
        if old_net is None or new.value(net) != old.value(old_net):
            raise PatchError(f"output {port} changes, which the patch does not handle")

    # Each new register sits at the centre of the registers that its cone
    # feeds or is fed by; the read path lies next to the changed registers.
    changed_places = [old.places[old_name] for _, old_name, _, _ in changed if old_name in old.places]
    centre = None
    if changed_places:
        centre = (sum(x for x, _ in changed_places) / len(changed_places),
                  sum(y for _, y in changed_places) / len(changed_places))

    endpoints = []
    for name, old_name, pin, net in changed:
        near = old.places.get(old_name, centre)
        endpoints.append({"inst": old_name, "pin": pin, "net": patch.reference(net, near),
                          "old_net": old.pins[old_name].get(pin)})

    # New flip-flops become scan flip-flops; their scan enable is the nearest
    # net of the layout that carries scan_en.
    scan_enable = next(net for net, port in new.inputs.items() if port == "scan_en")
    flops = []
    for name in added_flops:
        pins = {}
        for pin in ("D", "RESET_B"):
            pins[pin] = patch.reference(new.pins[name][pin], centre)
        pins["SCE"] = patch.reference(scan_enable, centre)
        q = patch.reference(new.pins[name]["Q"], centre)["new"]
        clock_net = new.pins[name]["CLK"]
        clock_driver = new.driver.get(clock_net, (None, None))[0]
        flops.append({"name": layout_name(name), "master": new.masters[name], "pins": pins,
                      "q": q, "clock_gate": layout_name(clock_driver or ""), "near": centre})
    gates = []
    for name in added_gates:
        pins = {}
        for pin in ("GATE", "SCE"):
            pins[pin] = patch.reference(new.pins[name][pin], centre)
        gates.append({"name": layout_name(name), "master": new.masters[name], "pins": pins,
                      "gclk": layout_name(new.pins[name]["GCLK"]), "near": centre})

    settle(patch, endpoints)

    # Cells of the old cones that may go dead once the end points move
    sweep = set()
    stack = [endpoint["old_net"] for endpoint in endpoints if endpoint["old_net"]]
    while stack:
        net = stack.pop()
        if net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in sweep or old.kind(name) != "logic":
            continue
        sweep.add(name)
        stack.extend(net for pin, net in old.pins[name].items()
                     if net and direction(old.library.cell(old.masters[name]), pin) == "input")

    result = {
        "endpoints": endpoints,
        "cells": patch.cells,
        "flops": flops,
        "gates": gates,
        "sweep": sorted(sweep),
        "extra_loads": {net: count for net, count in sorted(patch.extra_loads.items()) if count},
    }
    Path(args.out).write_text(tcl_word(result)[1:-1] + "\n")
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")

    masters = defaultdict(int)
    for cell in patch.cells:
        masters[cell["master"]] += 1
    print(f"eco_patch: {len(changed)} changed end points, {len(flops)} new flip-flops, "
          f"{len(gates)} new clock gates, {len(patch.cells)} copied gates, "
          f"{len(sweep)} cells in the old cones")
    for name, _, pin, _ in changed:
        print(f"  changed {name}/{pin}")
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, liberty.LibertyError, verilog.NetlistError) as error:
        sys.exit(f"eco_patch: {error}")
