#!/usr/bin/env python3
# ==============================================================================
# spare_faults_140.py: release 2.0 to 4.0 DEF with one spare fault
# ==============================================================================

import json
import os
import re
import sys
from pathlib import Path

mode, source, plan_path, target = sys.argv[1:5]
text = open(source).read()
plan = json.load(open(plan_path))
taps_path = sys.argv[5] if len(sys.argv) > 5 else None


# Removes the matching entries of one section and corrects its count
def remove(text, section, pattern):
    start = re.search(rf"^{section} (\d+) ;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    body, removed = re.subn(pattern, "", text[start.end():end.start()], flags=re.M | re.S)
    header = f"{section} {int(start[1]) - removed} ;"
    return text[:start.start()] + header + body + text[end.start():], removed


if mode == "inverters":
    # The island that is one of exactly two in reach for the most targets
    island = max(plan["islands"], key=lambda entry: entry["critical_targets"]["inv"])
    name = island["name"]
    if island["critical_targets"]["inv"] == 0:
        sys.exit("no island is one of exactly two with an inverter in reach")
    text, cells = remove(text, "COMPONENTS", rf"^\s*- {name}_inv\d+ [^;]*;\n")
    nets = text.index("\nNETS ")
    head, body = text[:nets], text[nets:]
    body, pins = re.subn(rf" \( {name}_inv\d+ \w+ \)", "", body)
    text = head + body
    if cells == 0:
        sys.exit(f"no inverter of {name} found")
    print(f"spare_faults_140: removed {cells} inverters and {pins} of their pins of {name}, one of exactly two "
          f"islands with an inverter in reach of {island['critical_targets']['inv']} targets")
elif mode == "flops":
    # One flip-flop out of the island that is one of exactly two in reach for
    # the most targets, so that a fix of two registers near it finds one
    island = max(plan["islands"], key=lambda entry: entry["critical_targets"]["flop"])
    name = island["name"]
    flops = sorted(cell["name"] for cell in island["cells"] if cell["kind"] == "flop")
    if len(flops) < 2 or island["critical_targets"]["flop"] == 0:
        sys.exit(f"{name} holds {len(flops)} flip-flops for {island['critical_targets']['flop']} targets")
    flop = flops[-1]
    text, cells = remove(text, "COMPONENTS", rf"^\s*- {flop} [^;]*;\n")
    nets = text.index("\nNETS ")
    head, body = text[:nets], text[nets:]
    body, pins = re.subn(rf" \( {flop} \w+ \)", "", body)
    text = head + body
    if cells == 0:
        sys.exit(f"no flip-flop {flop} found")
    print(f"spare_faults_140: removed {flop} and {pins} of its pins, one of {len(flops)} flip-flops of {name}, "
          f"one of exactly two islands with a flip-flop in reach of {island['critical_targets']['flop']} targets")
elif mode == "floating":
    island = plan["islands"][0]["name"]
    connection = f"( {island}_nand0 A )"
    nets = text.index("\nNETS ")
    place = text.find(f" {connection}", nets)
    if place < 0:
        sys.exit(f"no connection {connection} found")
    text = text[:place] + text[place + len(connection) + 1:]
    print(f"spare_faults_140: removed {connection} from its net")
elif mode == "taps":
    # A fix elsewhere used up the free loads of every leaf net in reach of one
    # island: tied inputs of other islands' logic spares are moved onto those
    # nets until each carries the fanout limit.
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
    import spare_taps
    from spare_check import read_def, read_lef
    if taps_path is None:
        sys.exit("the taps mode needs the tap table as a fifth argument")
    taps = json.load(open(taps_path))
    layout = read_def(source)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    lef = read_lef(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    for path in (kit / "sg13g2_sram/lef").glob("RM_IHPSG13_1P_*x32_c2_bm_bist.lef"):
        lef |= read_lef(path)
    leaves = spare_taps.leaf_nets(layout, lef, spare_taps.pin_capacitances(spare_taps.LIBERTY), taps["clock"],
                                  taps["fanout"], spare_taps.WIRE_FF_PER_UM)
    islands = {island["name"]: island for island in plan["islands"]}
    needs = {}
    for entry in taps["islands"]:
        if entry["tap"] is None:
            continue
        candidates = spare_taps.candidates_of(islands[entry["island"]], leaves, taps["reach_um"],
                                              spare_taps.WIRE_FF_PER_UM)
        needs[entry["island"]] = {c["net"]: c["free_by_fanout"] for c in candidates if c["free"] > 0}
    if not needs:
        sys.exit("no island has a named tap")
    name = min(needs, key=lambda island: (sum(needs[island].values()), island))
    loads = [(cell, pin) for island in plan["islands"] if island["name"] != name
             for tie in island["ties"] for cell, pin in tie["loads"] if not cell.split("_")[-1].startswith("flop")]
    nets = text.index("\nNETS ")
    head, body = text[:nets], text[nets:]
    moved = 0
    for net, count in sorted(needs[name].items()):
        taken, loads = loads[:count], loads[count:]
        if len(taken) < count:
            sys.exit("too few tied spare inputs to fill the leaf nets")
        for cell, pin in taken:
            body, found = re.subn(rf" \( {re.escape(cell)} {pin} \)", "", body, count=1)
            if found != 1:
                sys.exit(f"no connection ( {cell} {pin} ) found")
        added = "".join(f" ( {cell} {pin} )" for cell, pin in taken)
        body, found = re.subn(rf"^(\s*- {re.escape(net)})( )", lambda match: match[1] + added + match[2], body,
                              count=1, flags=re.M)
        if found != 1:
            sys.exit(f"no net {net} found")
        moved += len(taken)
    text = head + body
    print(f"spare_faults_140: {len(needs[name])} leaf nets in reach of {name} ({' '.join(sorted(needs[name]))}) "
          f"filled to {taps['fanout']} loads with {moved} tied spare inputs of other islands")
elif mode == "ungated":
    # Release 4.0: the first spare clock gate on the tree goes back onto a tie
    # net of its island, as if the rule had left it out
    nets = text.index("\nNETS ")
    head, body = text[:nets], text[nets:]
    found = None
    for match in re.finditer(r"^\s*- (\S+)((?: \( [^)]+ \))+)", body, re.M):
        gate = re.search(r" \( (spare_\d+)_icg0 CLK \)", match[2])
        if gate and not re.search(r"_lo\d+$", match[1]):
            found = (match[1], gate[1])
            break
    if found is None:
        sys.exit("no spare clock gate on a clock net found")
    net, island = found
    body, removed = re.subn(rf"(^\s*- {re.escape(net)}\b[^;]*?) \( {island}_icg0 CLK \)", r"\1", body, count=1,
                            flags=re.M | re.S)
    body, added = re.subn(rf"^(\s*- {island}_lo0)( )", rf"\1 ( {island}_icg0 CLK )\2", body, count=1, flags=re.M)
    if removed != 1 or added != 1:
        sys.exit(f"{island}_icg0 CLK could not be moved from {net} to {island}_lo0")
    text = head + body
    print(f"spare_faults_140: {island}_icg0 CLK moved from {net} to the tie net {island}_lo0")
else:
    sys.exit(f"unknown mode {mode}, expected inverters, flops, floating, taps or ungated")

with open(target, "w") as copy:
    copy.write(text)
