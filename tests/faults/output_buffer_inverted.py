#!/usr/bin/env python3
# deliberate test bug: the output buffer of atom_tvalid made an inverter
# Swap the buffer that drives atom_tvalid for an inverter of the same flavour in a routed netlist, in place,
# so that the port shows the complement of the valid flag.

import re
import sys

path = sys.argv[1]
text = open(path).read()
driver = re.compile(r"\bBUF\w+_ASAP7_75t_(L|R|SL)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.Y\(atom_tvalid\)\);)")
match = driver.search(text)
if not match:
    sys.exit(f"fault: no buffer drives atom_tvalid in {path}")
inverter = f"INVx2_ASAP7_75t_{match.group(1)}"
open(path, "w").write(text[:match.start()] + inverter + match.group(2) + text[match.end():])
print(f"fault: {match.group(0).split()[0]} {match.group(2).split()[0]} on atom_tvalid made {inverter} in {path}")
