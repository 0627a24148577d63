#!/usr/bin/env python3
# Routed-stage figures

import re
import sys

# Read the slow and fast setup and hold WNS from a stage log, and the router's violation count
log, drc = sys.argv[1], sys.argv[2]
text = open(log).read()
rows = re.findall(r"^\s*(slow|fast)\s+setup wns\s+(-?[\d.]+) ps\s+hold wns\s+(-?[\d.]+) ps", text, re.M)
if not rows:
    sys.exit(f"route_figures: no slack lines in {log}")
last = {}
for corner, setup, hold in rows:
    last[corner] = (float(setup), float(hold))
if set(last) != {"slow", "fast"}:
    sys.exit(f"route_figures: {log} lacks a corner: {sorted(last)}")
violations = sum(1 for line in open(drc) if line.strip())
setup = min(value[0] for value in last.values())
hold = min(value[1] for value in last.values())
print(f"setup_wns_ps {setup} hold_wns_ps {hold} router_drc_lines {violations}")
failed = []
if setup < 0:
    failed.append("flow_route_setup")
if hold < 0:
    failed.append("flow_route_hold")
if violations:
    failed.append("flow_route_drc")
print("failed: " + " ".join(failed) if failed else "failed: none")
