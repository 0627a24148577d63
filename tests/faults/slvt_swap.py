#!/usr/bin/env python3
# deliberate test bug: SLVT for every LVT logic cell
# Rename every LVT logic cell to its SLVT twin in a DEF, in place. On layout l6 the refit unit and the lanes
# alone took the share over the limit. After the leakage recovery of layout l8 (5.7 % SLVT) they reach about
# 17 %, so the whole design is swapped.

import re
import sys

path = sys.argv[1]
cell = re.compile(r"^\s*- \S+ (\w+)_ASAP7_75t_L ")
swapped = 0
lines = []
in_components = False
with open(path) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = cell.match(line) if in_components else None
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
            line = line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
            swapped += 1
        lines.append(line)
with open(path, "w") as text:
    text.writelines(lines)
print(f"fault: {swapped} LVT logic cells made SLVT in {path}")
