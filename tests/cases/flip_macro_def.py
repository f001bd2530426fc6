#!/usr/bin/env python3
# ==============================================================================
# flip_macro_def.py: placed DEF with one north macro mirrored
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
flipped = False
with open(source) as original, open(target, "w") as copy:
    for line in original:
        if not flipped and re.search(r"RM_IHPSG13_\w+ \+ \w+ \( -?\d+ -?\d+ \) N ;", line):
            line = line.replace(") N ;", ") FS ;")
            flipped = True
        copy.write(line)
if not flipped:
    sys.exit("no macro in orientation N found")
