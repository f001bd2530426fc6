#!/usr/bin/env python3
# ==============================================================================
# pin_faults.py: abstract copy with one pin moved
# ==============================================================================

import re
import sys

PIN = "in_valid"
STEP_UM = 0.84

source, target = sys.argv[1:3]
text = open(source).read()
block = re.search(rf"^(\s*PIN {re.escape(PIN)}\n.*?^\s*END {re.escape(PIN)}\n)", text, re.S | re.M)
if not block:
    sys.exit(f"pin_faults: no pin {PIN} in {source}")


# Two Metal3 tracks north along the west edge, the same size and layer
def moved(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x_low:g} {y_low + STEP_UM:g} {x_high:g} {y_high + STEP_UM:g} ;"


pin_text, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, block.group(1))
if count == 0:
    sys.exit(f"pin_faults: pin {PIN} has no RECT")
open(target, "w").write(text[:block.start()] + pin_text + text[block.end():])
print(f"pin_faults: {count} shapes of {PIN} moved {STEP_UM} um north")
