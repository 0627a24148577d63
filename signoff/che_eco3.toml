include = "signoff/che.limits.toml"
name = "che_eco3"
design = "eco/design_eco3.json"
patience = 3

[vars]
layout = "build/che/eco3/pnr"

[files]
synth = "build/che/eco3/synth/che.v"
def = "$layout/8_final.def"
gds = "$layout/che.gds"

# ECO 3 starts from the routed layout l9 of release 2.1, as make rebuilds it. The start is the DEF that the
# finish stage writes from 8_final.odb, since the sign-off reader takes no database of the router's schema.
# The change only rewires one spare cell and the ring's logic select, so nothing below the metal may differ.
[frozen]
start = "build/che/pnr/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# ECO 3 size, bounded from the patch before the run (ECO 3 run record): no cell added, removed, moved or
# resized, and at most 8 nets rerouted, the 5 whose pins the change moves and three for the router's repairs of
# neighbouring wires
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# Release 2.1's goals at the 1.47 GHz grade, which the ECO keeps
[[goal]]
figure = "power_mw"
max = 123.7

[[goal]]
figure = "leakage_power_mw"
max = 2.25

[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The func constraints take the grade's core period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_PERIOD_PS = "680" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# The ring's release edge, which the bench never tries, because its controller leaves the four idle cycles that
# the interface asks for after a ring reset. A header at E3' must be dropped and one at E4' taken. The bench
# counts outside a release only.
[[extra_bench]]
top = "che_release_edge_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/AO22x1_ASAP7_75t_L.v", "tests/reset/che_release_edge_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_mode only bypasses the reset synchronizers"

[[allow]]
what = "constant_output"
names = ["atom_tdata[47]", "atom_tdata[48]", "atom_tdata[49]", "atom_tdata[50]", "atom_tdata[51]", "atom_tdata[52]", "atom_tdata[53]", "atom_tdata[54]", "atom_tdata[55]", "atom_tdata[56]", "atom_tdata[57]", "atom_tdata[58]", "atom_tdata[59]", "atom_tdata[60]", "atom_tdata[61]", "atom_tdata[62]", "atom_tdata[63]"]
reason = "the record format leaves atom_tdata bits 63:47 zero"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_ack", "u_ring.ctrl_enable", "u_ring.kernel_request",
        "u_ring.kernel_done_flag", "u_ring.mirror_request", "u_ring.mirror_ack", "u_core_rst_sync.logic_copy"]
gated_by = ["u_core_rst_sync.logic_copy"]
reason = "request and acknowledge toggles, the enable level and the core's reset state, each through two stages. The core's synchronizers clear on the core reset copy, which the reset stretch loads through an AND, so it is named as their clear"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold_count", "u_ring.config_hold_threshold", "u_ring.kernel_hold_addr",
        "u_ring.kernel_hold_data", "u_ring.snapshot"]
reason = "held from before the request until the acknowledgement, and taken only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin is sampled by its domain's synchronizer for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode hands each reset pin straight to its domain's registers, so the tester controls reset directly"

# Fault of the project's own checks on ECO 3
[[fault]]
name = "eco3_unpatched"
build = "python3 tests/faults/eco3_unpatched.py build/che/eco3/pnr/che.v"
command = "make eco3-ring-reset-gate SIM_THREADS=3"
says = "ring_reset: FAIL"
needs = ["build/che/eco3/pnr/che.v"]
release = true
