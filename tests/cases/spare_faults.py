#!/usr/bin/env python3
# ==============================================================================
# spare_faults.py: release 1.2 DEF with one spare-cell fault
# ==============================================================================

import re
import sys

ISLAND = "spare_05"
FLOATING = f"( {ISLAND}_nand0 A )"

mode, source, target = sys.argv[1:4]
text = open(source).read()


# Removes the matching entries of one section and corrects its count
def remove(text, section, pattern):
    start = re.search(rf"^{section} (\d+) ;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    body, removed = re.subn(pattern, "", text[start.end():end.start()], flags=re.M | re.S)
    header = f"{section} {int(start[1]) - removed} ;"
    return text[:start.start()] + header + body + text[end.start():], removed


if mode == "island":
    # The island's tie nets go with its cells, as if the island had never been placed.
    text, cells = remove(text, "COMPONENTS", rf"^\s*- {ISLAND}_\w+ [^;]*;\n")
    text, nets = remove(text, "NETS", rf"^\s*- {ISLAND}_lo\d+ [^;]*;\n")
    if cells == 0:
        sys.exit(f"no component of {ISLAND} found")
    print(f"spare_faults: removed {cells} cells and {nets} nets of {ISLAND}")
elif mode == "floating":
    nets = text.index("\nNETS ")
    place = text.find(f" {FLOATING}", nets)
    if place < 0:
        sys.exit(f"no connection {FLOATING} found")
    text = text[:place] + text[place + len(FLOATING) + 1:]
    print(f"spare_faults: removed {FLOATING} from its net")
else:
    sys.exit(f"unknown mode {mode}, expected island or floating")

with open(target, "w") as copy:
    copy.write(text)
