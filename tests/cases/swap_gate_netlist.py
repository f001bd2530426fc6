#!/usr/bin/env python3
# ==============================================================================
# swap_gate_netlist.py: netlist with one NAND2 made a NOR2
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
swapped = None
with open(source) as original, open(target, "w") as copy:
    for line in original:
        match = re.match(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\()", line)
        if swapped is None and match and not match[3].startswith("spare_"):
            line = line.replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1)
            swapped = match[3]
        copy.write(line)
if swapped is None:
    sys.exit("no sg13g2_nand2_1 outside the spares found")
print(f"swap_gate_netlist: {swapped} is sg13g2_nor2_1 in {target}")
