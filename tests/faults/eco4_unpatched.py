#!/usr/bin/env python3
# deliberate test bug: one of ECO 4's repairs taken out of the patched RTL
# abort: the atom list reads ignore the waiting abort record again. status: the ring's status request
# synchronizer and acknowledge clear in a ring reset again. set: the core's set request synchronizer and
# acknowledge clear in a core reset again. The copy in the build folder is edited in place.

import sys
from pathlib import Path

kind, rtl_dir = sys.argv[1], Path(sys.argv[2])
edits = {
    "abort": ("che_atom_out.sv", [
        ("drain_reads_left && occupancy != 3'(DEPTH) && !(abort_pending && occupancy == 3'(DEPTH - 1));",
         "drain_reads_left && occupancy != 3'(DEPTH);"),
    ]),
    "status": ("che_ring.sv", [
        ("  che_sync u_mirror_request_sync (\n    .clk(ring_clk),\n    .rst_n(1'b1),",
         "  che_sync u_mirror_request_sync (\n    .clk(ring_clk),\n    .rst_n(ring_rst_n),"),
        ("  always_ff @(posedge ring_clk)\n    mirror_ack <= mirror_request_seen;",
         "  always_ff @(posedge ring_clk)\n    mirror_ack <= ring_rst_n && mirror_request_seen;"),
    ]),
    "set": ("che_ring.sv", [
        ("  che_sync u_config_request_sync (\n    .clk(core_clk),\n    .rst_n(1'b1),",
         "  che_sync u_config_request_sync (\n    .clk(core_clk),\n    .rst_n(core_rst_n),"),
        ("  always_ff @(posedge core_clk)\n    config_ack <= config_request_seen;",
         "  always_ff @(posedge core_clk)\n    config_ack <= core_rst_n && config_request_seen;"),
    ]),
}
if kind not in edits:
    sys.exit(f"fault: unknown repair {kind}, expected one of {', '.join(edits)}")
name, replacements = edits[kind]
path = rtl_dir / name
text = path.read_text()
for old, new in replacements:
    if text.count(old) != 1:
        sys.exit(f"fault: {path} does not hold the {kind} repair once")
    text = text.replace(old, new)
path.write_text(text)
print(f"fault: {kind} repair taken out of {path}")
