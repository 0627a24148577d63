#!/usr/bin/env python3
# SLVT share check

import re
import sys

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(SL|L|R|SRAM))\b")

if len(sys.argv) != 2:
    sys.exit("usage: slvt_share.py NETLIST.v|LAYOUT.def")
path = sys.argv[1]
print(f"SLVT share of {path}, limit {LIMIT_PCT} %")

# Count the logic cells by flavour in a Verilog netlist or the components of a DEF
counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
in_components = not path.endswith(".def")
with open(path) as text:
    for line in text:
        if path.endswith(".def"):
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
        if not in_components:
            continue
        match = CELL.search(line)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    print("no ASAP7 cells found")
    print("SLVT CHECK FAIL")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
    print(f"  {name:5s} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f} %")
print(f"  total {total:7d} cells, SLVT {share:.1f} %")
if share > LIMIT_PCT:
    print("SLVT CHECK FAIL")
    sys.exit(1)
print("SLVT CHECK PASS")
