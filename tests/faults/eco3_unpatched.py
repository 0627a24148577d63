#!/usr/bin/env python3
# deliberate test bug: the ECO 3 netlist without the early ring reset
# Drive the ring's logic select from the logic copy again, as RTL 2.0 does, in a routed ECO 3 netlist, in place.
# The spare stays wired, but nothing reads its AND, so the netlist behaves as layout l9.

import re
import sys

path = sys.argv[1]
text = open(path).read()
spare = re.search(r"AO22x1_ASAP7_75t_R (spare_\d+_\d+_ao22_0) \(\.A1\((\S+?)\),\s*\.A2\((\S+?)\),[^;]*\.Y\(eco3_logic_level\)\);",
                  text)
if not spare:
    sys.exit("fault: no spare drives eco3_logic_level")
copy_net = spare.group(3)
victim = r"\u_ring_rst_sync.u_logic_select"
start = text.index(f" {victim} ")
end = text.index(";", start)
statement, count = re.subn(r"\.B2\(eco3_logic_level\)", f".B2({copy_net})", text[start:end])
if count != 1:
    sys.exit(f"fault: {victim} does not take eco3_logic_level on B2")
text = text[:start] + statement + text[end:]
open(path, "w").write(text)
print(f"fault: {victim} takes {copy_net} from the logic copy again, {spare.group(1)} unread")
