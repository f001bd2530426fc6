#!/usr/bin/env python3
# ==============================================================================
# spare_faults_140.py: release 2.0 or 3.0 DEF with one spare fault
# ==============================================================================

import json
import re
import sys

mode, source, plan_path, target = sys.argv[1:5]
text = open(source).read()
plan = json.load(open(plan_path))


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
else:
    sys.exit(f"unknown mode {mode}, expected inverters, flops or floating")

with open(target, "w") as copy:
    copy.write(text)
