#!/usr/bin/env python3
# deliberate test bug: a scan flop with its scan input tied low
# Tie the SI pin of u_seq.atom_count[0] to 0 in a routed netlist, in place, which cuts the chain that runs
# through it.

import re
import sys

path = sys.argv[1]
victim = r"\u_seq.atom_count[0]$_DFFE_PP_"
text = open(path).read()
start = text.index(f" {victim} ")
end = text.index(";", start)
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"fault: no scan input on {victim}")
open(path, "w").write(text[:start] + statement + text[end:])
print(f"fault: scan input of {victim} tied to 0 in {path}")
