#!/usr/bin/env python3
# deliberate test bug: ECO 1 without its row factor range tests
# Cut the che_rowfactor part out of the ECO 1 patch, in place, so that the patched copy keeps three reads that
# can pass an array's end.

import sys

path = sys.argv[1]
with open(path) as text:
    patch = text.read()
start = patch.find("--- a/rtl/che_rowfactor.sv")
if start < 0:
    sys.exit(f"fault: no che_rowfactor part in {path}")
with open(path, "w") as text:
    text.write(patch[:start])
print(f"fault: the che_rowfactor part of {path} cut out")
