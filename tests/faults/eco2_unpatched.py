#!/usr/bin/env python3
# deliberate test bug: the ECO 2 netlist without the reset stretch
# Load both core reset copies from the second stage again, as release 1.3 did, in a routed ECO 2 netlist, in
# place. The spares stay wired, but nothing reads the thermometer, so the netlist behaves as without the patch.

import re
import sys

path = sys.argv[1]
text = open(path).read()
for copy, stretched, stage in (("logic_copy", "eco2_logic_d", "net6829"), ("port_copy", "eco2_port_d", "_028884_")):
    victim = rf"\u_core_rst_sync.{copy}$_DFF_P_"
    start = text.index(f" {victim} ")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.D\({stretched}\)", f".D({stage})", text[start:end])
    if count != 1:
        sys.exit(f"fault: {victim} is not loaded from {stretched}")
    text = text[:start] + statement + text[end:]
    print(f"fault: {victim} loaded from {stage} again")
open(path, "w").write(text)
