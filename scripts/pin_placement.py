#!/usr/bin/env python3
# Pin placement script from a routed DEF

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_placement.py LAYOUT.def > flow/pin_placement.tcl")
path = sys.argv[1]
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
declared = int(re.match(r"\nPINS (\d+)", text[start:]).group(1))

# Read each signal pin's single shape and place
lines = []
seen = 0
for match in re.finditer(r"\n\s*- (\S+) \+ NET \S+(.*?);", text[start:end], re.S):
    seen += 1
    name, body = match.groups()
    if "+ SPECIAL" in body:
        continue
    shapes = re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
    if len(shapes) != 1 or place is None or place.group(3) != "N":
        sys.exit(f"pin_placement: pin {name} has {len(shapes)} shapes or no plain placement")
    layer, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
    px, py = int(place.group(1)), int(place.group(2))
    centre_x = px + (x0 + x1) / 2
    centre_y = py + (y0 + y1) / 2
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x / units:.3f} {centre_y / units:.3f}}} "
                 f"-pin_size {{{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}}}")
if seen != declared:
    sys.exit(f"pin_placement: read {seen} pins, the DEF declares {declared}")

print(f"# Pin placement of release 1.2, written by scripts/pin_placement.py from its routed DEF")
print("\n".join(lines))
print(f"pin_placement: {len(lines)} signal pins", file=sys.stderr)
