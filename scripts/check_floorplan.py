#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
LEFS = [
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
]
UTILISATION_GROWTH = 0.10
TOLERANCE_UM = 0.01


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(paths):
    """Settings of the files in order, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    return design


def parse_section(design, section, body):
    for text in statements(body):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            entry = {"master": words[2], "status": None, "at": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layers": [], "at": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][name] = entry
        elif section == "NETS":
            pairs = []
            index = 2
            while index < len(words) and words[index] == "(":
                pairs.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = pairs
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clock_port(net, drivers, ports, masters, components):
    inverted = False
    for _ in range(64):
        if net in ports:
            return ports[net][0], inverted
        if net not in drivers:
            return None, inverted
        instance, _pin = drivers[net]
        master = components[instance]["master"]
        inputs = {pin: n for (pin, n) in components[instance]["links"].items()}
        if "gcp" in master:
            net = inputs.get("CLK")
        elif master.startswith("sg13g2_buf_"):
            net = inputs.get("A")
        elif master.startswith("sg13g2_inv_"):
            net = inputs.get("A")
            inverted = not inverted
        else:
            return None, inverted
    return None, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/spr/placed.def")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="settings files of the release, a later one overriding an earlier")
    parser.add_argument("--limits", default="signoff/spr.limits.toml")
    parser.add_argument("--planned-pct", type=float,
                        help="utilisation measured at the release's floorplan (%%), in place of core_utilisation")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters = read_lef(LEFS)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    components = design["components"]
    report = Report()

    for name, component in components.items():
        if component["master"] not in masters:
            sys.exit(f"no LEF view of {component['master']} ({name})")
        component["links"] = {}
    drivers = {}
    ports = {}
    for net, pairs in design["nets"].items():
        for instance, pin in pairs:
            if instance == "PIN":
                ports.setdefault(net, []).append(pin)
                continue
            components[instance]["links"][pin] = net
            if masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    # --------------------------------------------------------------------------
    # Outline and utilisation
    # --------------------------------------------------------------------------
    rows = design["rows"]
    core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[3] for row in rows) / dbu,
            max(row[1] + float(settings["row_height"]) * dbu for row in rows) / dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    report.check("outline aspect", abs(aspect - float(settings["core_aspect"])) < 0.02,
                 f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 east-west")

    cell_area = 0.0
    macros = {}
    cells = {}
    for name, component in components.items():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros[name] = component
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
            cells[name] = component
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in macros.values())
    utilisation = (cell_area + macro_area) / (core_width * core_height)
    target = arguments.planned_pct / 100 if arguments.planned_pct else float(settings["core_utilisation"])
    report.check("utilisation", target - 0.02 <= utilisation <= target + UTILISATION_GROWTH,
                 f"{100 * utilisation:.1f}% against a start of {100 * target:.1f}%")

    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    north = sorted((box_of(c, masters, dbu), n) for n, c in macros.items()
                   if fnmatch.fnmatchcase(unescape(n), settings["macro_north"]))
    south = sorted((box_of(c, masters, dbu), n) for n, c in macros.items()
                   if fnmatch.fnmatchcase(unescape(n), settings["macro_south"]))
    report.check("macro count", len(macros) == 6 and len(north) == 3 and len(south) == 3,
                 f"{len(north)} north, {len(south)} south, {len(macros)} in all")
    report.check("macro orientation",
                 all(macros[n]["orient"] == "N" for _, n in north)
                 and all(macros[n]["orient"] == "FS" for _, n in south),
                 "north R0, south MX")
    report.check("macro rows flush",
                 all(abs(box[3] - core[3]) < TOLERANCE_UM for box, _ in north)
                 and all(abs(box[1] - core[1]) < TOLERANCE_UM for box, _ in south),
                 "north row on the top core edge, south row on the bottom")
    gaps = [b[0] - a[2] for row in (north, south) for (a, _), (b, _) in zip(row, row[1:])]
    columns = all(abs(a[0] - b[0]) < TOLERANCE_UM for (a, _), (b, _) in zip(north, south))
    report.check("macro channels",
                 len(gaps) == 4 and all(abs(gap - channel) < TOLERANCE_UM for gap in gaps) and columns,
                 "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um")
    span = north[-1][0][2] - north[0][0][0] if north else 0.0
    planned = sum(box[2] - box[0] for box, _ in north) + 2 * channel
    report.check("macro row span", abs(span - planned) < TOLERANCE_UM, f"{span:.2f} um")

    keep_outs = [box for box, _ in north + south]
    for box, _ in north + south:
        keep_outs.append((box[0] - halo, box[1], box[0], box[3]))
        keep_outs.append((box[2], box[1], box[2] + halo, box[3]))
    intruders = [name for name, component in cells.items()
                 if component["at"] and any(overlaps(box_of(component, masters, dbu), keep_out)
                                            for keep_out in keep_outs)]
    report.check("macro halos", not intruders,
                 f"{len(intruders)} cells inside macros or halos" + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [name for name, component in components.items() if component["at"] is None]
    report.check("all placed", not unplaced, f"{len(unplaced)} unplaced")

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------
    die = [value / dbu for value in design["die"]]
    middle = (core[0] + core[2]) / 2
    channels = [(north[i][0][2], north[i + 1][0][0]) for i in range(len(north) - 1)]
    clock_channel = channels[0]
    for candidate in channels[1:]:
        if abs(sum(candidate) / 2 - middle) < abs(sum(clock_channel) / 2 - middle) - 1.0:
            clock_channel = candidate
    clock_pins = settings["clock_pins"].split()
    sides = {"west": [], "east": [], "north": [], "south": []}
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        x, y = (value / dbu for value in pin["at"])
        side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        if name.startswith("in_"):
            wanted = "west"
        elif name.startswith("out_"):
            wanted = "east"
        elif name.startswith("scan_"):
            wanted = "south"
        else:
            wanted = "north"
        if side != wanted:
            misplaced.append(f"{name} on {side}")
        if name in clock_pins and not clock_channel[0] <= x <= clock_channel[1]:
            misplaced.append(f"{name} outside the clock channel")
        sides[wanted].append(name)
    report.check("pin sides", not misplaced and all(sides.values()),
                 ", ".join(f"{len(names)} {side}" for side, names in sides.items())
                 + (f"; {misplaced[0]}" if misplaced else ""))
    report.check("clock channel", not any("channel" in fault for fault in misplaced),
                 f"{clock_channel[0]:.2f} to {clock_channel[1]:.2f} um")

    # --------------------------------------------------------------------------
    # Routing layers
    # --------------------------------------------------------------------------
    top = LAYERS.index(limits["routing"]["top_layer"])
    top_supply = LAYERS.index(limits["routing"]["top_supply_layer"])
    flow_top = max(LAYERS.index(settings[key].split("-")[-1]) for key in ("signal_layers", "clock_layers"))
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    high_pins = [layer for layer in pin_layers if LAYERS.index(layer) > top]
    high_supply = [layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > top_supply]
    report.check("routing layers",
                 flow_top <= top and LAYERS.index(settings["top_layer"]) <= top and not high_pins and not high_supply,
                 f"flow up to {LAYERS[flow_top]}, pins on {', '.join(sorted(pin_layers))}, "
                 f"supply up to {max(design['special_layers'] & set(LAYERS), key=LAYERS.index)}")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------
    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    loads = {}
    for net, pairs in design["nets"].items():
        loads[net] = [(instance, pin) for instance, pin in pairs if instance != "PIN"]
    port_net = {pin: net for net, pins in ports.items() for pin in pins}

    # Repair buffers may stand between two links of a chain.
    def reach(net):
        found, reached_ports, queue, visited = [], set(), [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            reached_ports.update(ports.get(current, []))
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    queue.extend(n for p, n in components[instance]["links"].items()
                                 if masters[master]["pins"].get(p) == "OUTPUT")
                else:
                    found.append((instance, pin))
        return found, reached_ports

    chains = {}
    faults = []
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        while True:
            found, reached_ports = reach(net)
            following = [instance for instance, pin in found if pin == "SCD"]
            if f"scan_out[{chain}]" in reached_ports and members and not following:
                break
            if len(following) != 1 or following[0] in seen:
                faults.append(f"chain {chain} breaks after {len(members)} flip-flops")
                break
            members.append(following[0])
            seen.add(following[0])
            net = components[following[0]]["links"].get("Q")
        chains[chain] = members
    missing = flops - seen
    report.check("scan chain count",
                 len(chains) == int(settings["scan_chains"]) and not faults and not missing,
                 f"{len(chains)} chains, {len(seen)} of {len(flops)} flip-flops"
                 + (f"; {faults[0]}" if faults else "") + (f"; {len(missing)} left out" if missing else ""))

    mixed = []
    for chain, members in chains.items():
        clocks = {clock_port(components[m]["links"].get("CLK"), drivers, ports, masters, components)[0]
                  for m in members}
        wanted = "cfg_clk" if chain == int(settings["scan_chain_cfg"]) else "pclk"
        if clocks != {wanted}:
            mixed.append(f"chain {chain} on {sorted(str(c) for c in clocks)}")
    report.check("scan clock purity", not mixed, mixed[0] if mixed else "chain 7 on cfg_clk, others on pclk")

    stages = settings["scan_sync_stages"].split()
    first_stages = set()
    for name in flops:
        if not any(fnmatch.fnmatchcase(unescape(name), p) for p in stages):
            continue
        for instance, pin in loads.get(components[name]["links"].get("Q"), []):
            if pin == "D" and instance in flops and any(fnmatch.fnmatchcase(unescape(instance), p) for p in stages):
                first_stages.add(name)
    bad_ends = [members[-1] for members in chains.values() if members and members[-1] in first_stages]
    report.check("scan chain ends", not bad_ends,
                 f"{len(first_stages)} synchroniser stages feed another, none ends a chain"
                 if not bad_ends else f"chain ends on {bad_ends[0]}")

    enables = {clock_port(components[name]["links"].get("SCE"), drivers, ports, masters, components)[0]
               for name in flops}
    report.check("scan enable", enables == {"scan_en"}, f"scan enables reach {sorted(str(e) for e in enables)}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
