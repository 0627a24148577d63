#!/usr/bin/env python3
# Continuous-integration gate

import re
import sys

# Pass a step that succeeded. A failed step passes only where signoff/pending lists its key.
if len(sys.argv) != 4:
    sys.exit("usage: ci_gate.py KEY EXIT_CODE DETAIL")
key, code, detail = sys.argv[1], int(sys.argv[2]), sys.argv[3]
if code == 0:
    print(f"ci: {key} passed ({detail})")
    sys.exit(0)
listed = {}
with open("signoff/pending") as pending:
    for line in pending:
        match = re.match(r"^(\S+)\s+(.*)$", line.strip())
        if match:
            listed[match.group(1)] = match.group(2)
if key in listed:
    print(f"ci: {key} failed and is listed in signoff/pending ({detail}): {listed[key]}")
    sys.exit(0)
print(f"ci: {key} FAILED ({detail}), and signoff/pending does not list it")
sys.exit(1)
