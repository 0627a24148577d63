#!/usr/bin/env python3
# deliberate test bug: SLVT throughout the refit unit and the lanes
# Rename every LVT logic cell of u_refit and the lanes to its SLVT twin in a DEF, in place, which takes the
# SLVT share of layout l6 from 15.3 % to about 27 %.

import re
import sys

path = sys.argv[1]
unit = re.compile(r"^\s*- (u_refit|g_lane)\S* (\w+)_ASAP7_75t_L ")
swapped = 0
lines = []
in_components = False
with open(path) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = unit.match(line) if in_components else None
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
            line = line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
            swapped += 1
        lines.append(line)
with open(path, "w") as text:
    text.writelines(lines)
print(f"fault: {swapped} LVT cells of u_refit and the lanes made SLVT in {path}")
