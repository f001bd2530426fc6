#!/usr/bin/env python3
# ==============================================================================
# metal_faults.py: release 1.3 inputs with one fault
# ==============================================================================

import json
import re
import sys

SITE = 480

mode, source, target = sys.argv[1:4]
text = open(source).read()

if mode == "moved":
    # The first placed logic cell of the DEF moves one site east.
    start = text.index("\nCOMPONENTS ")
    found = re.compile(r"^(\s*- \S+ \S+ \+ PLACED \( )(-?\d+)( -?\d+ \) \w+)", re.M).search(text, start)
    if not found:
        sys.exit(f"no placed component in {source}")
    x = int(found[2])
    text = text[:found.start()] + f"{found[1]}{x + SITE}{found[3]}" + text[found.end():]
    print(f"metal_faults: moved {found[0].split()[1]} from x {x} to {x + SITE}")
elif mode == "unlisted":
    # The fix's plan loses its first used spare, which the layout still wires.
    plan = json.loads(text)
    if not plan.get("used"):
        sys.exit(f"no used spare in {source}")
    dropped = plan["used"].pop(0)
    text = json.dumps(plan, indent=2) + "\n"
    print(f"metal_faults: {dropped['cell']} left out of the plan")
elif mode == "unchained":
    # The first spare flip-flop with a live clock leaves its scan chain: the
    # next register takes the spare's scan input, and the spare's scan input
    # goes to a tie net of its island.
    flops = re.finditer(r"^ sg13g2_sdfrbpq_\w+ (spare_(\d+)_flop\d+) \((.*?)\);", text, re.M | re.S)
    for flop in flops:
        clock = re.search(r"\.CLK\(([^()]*)\)", flop[3])
        if clock and not re.fullmatch(r"spare_\d+_lo\d+", clock[1].strip()):
            break
    else:
        sys.exit(f"no clocked spare flip-flop in {source}")
    name, island, pins = flop[1], flop[2], flop[3]
    # Escaped names keep their closing space, so the text is matched as it stands.
    scan_in = re.search(r"\.SCD\(([^()]*)\)", pins)[1]
    output = re.search(r"\.Q\(([^()]*)\)", pins)[1]
    ties = sorted(set(re.findall(rf"\bspare_{island}_lo\d+\b", text)))
    if not ties:
        sys.exit(f"no tie net of island spare_{island} in {source}")
    following = re.compile(rf"\.SCD\({re.escape(output)}\)")
    if len(following.findall(text)) != 1:
        sys.exit(f"{name}: no single register takes {output} as scan input")
    text = following.sub(lambda _match: f".SCD({scan_in})", text)
    changed = pins.replace(f".SCD({scan_in})", f".SCD({ties[0]})")
    text = text.replace(flop[0], flop[0].replace(pins, changed), 1)
    print(f"metal_faults: {name} taken off its chain, scan input on {ties[0]}")
else:
    sys.exit(f"unknown mode {mode}, expected moved, unlisted or unchained")

with open(target, "w") as copy:
    copy.write(text)
