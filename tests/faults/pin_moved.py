#!/usr/bin/env python3
# deliberate test bug: one signal pin moved along its edge
# Shift one pin of an abstract LEF by one M4 or M5 track (0.048 um), so that the outline, layer, size and edge
# stay right and only the position tells. The sign-off command's fault copy edits the LEF in place, since its
# clean run checks the same file without the fault.

import argparse
import os
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Write a copy of che.lef with one signal pin moved along its edge.")
parser.add_argument("lef", help="abstract LEF to copy")
parser.add_argument("build", nargs="?", help="folder for a copy; without it the LEF is edited in place")
parser.add_argument("--pin", default="ring_clk")
parser.add_argument("--distance", default="0.048", help="shift in um, positive to the north or east")
args = parser.parse_args()

with open(args.lef) as handle:
    lines = handle.readlines()

# Read the outline
size = next((re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if re.match(r"\s*SIZE ", line)), None)
if not size:
    sys.exit(f"fault: no SIZE in {args.lef}")
width, height = (Decimal(value) for value in size.groups())

# Find the pin's shapes
try:
    first = lines.index(f"  PIN {args.pin}\n")
    last = lines.index(f"  END {args.pin}\n", first)
except ValueError:
    sys.exit(f"fault: no pin {args.pin} in {args.lef}")
rects = [number for number in range(first, last) if lines[number].split()[:1] == ["RECT"]]
if len(rects) != 1:
    sys.exit(f"fault: pin {args.pin} has {len(rects)} shapes, one expected")

# Shift the shape along its edge
words = lines[rects[0]].split()
left, bottom, right, top = (Decimal(value) for value in words[1:5])
shift = Decimal(args.distance)
if left <= 0 or right >= width:
    edge, axis = ("west" if left <= 0 else "east"), "y"
    bottom, top = bottom + shift, top + shift
    old, new = (Decimal(words[2]) + Decimal(words[4])) / 2, (bottom + top) / 2
elif bottom <= 0 or top >= height:
    edge, axis = ("south" if bottom <= 0 else "north"), "x"
    left, right = left + shift, right + shift
    old, new = (Decimal(words[1]) + Decimal(words[3])) / 2, (left + right) / 2
else:
    sys.exit(f"fault: pin {args.pin} is not on an edge")
indent = lines[rects[0]][:len(lines[rects[0]]) - len(lines[rects[0]].lstrip())]
lines[rects[0]] = f"{indent}RECT  " + " ".join(f"{value.normalize():f}" for value in (left, bottom, right, top)) + " ;\n"

# Write the copy, or the LEF itself
path = args.lef
if args.build:
    os.makedirs(args.build, exist_ok=True)
    path = os.path.join(args.build, "che_pin_moved.lef")
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"fault: {args.pin} moved on the {edge} edge from {axis} {old:.3f} to {new:.3f} um, written to {path}")
