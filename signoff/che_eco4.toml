include = "signoff/che.limits.toml"
name = "che_eco4"
design = "eco/design_eco4.json"
patience = 3

[vars]
layout = "build/che/eco4/pnr"

[files]
synth = "build/che/eco4/synth/che.v"
def = "$layout/8_final.def"
gds = "$layout/che.gds"

# ECO 4 is made on ECO 3's routed database, which is itself made on the routed layout l9 of release 2.1, so
# both changes are judged against l9 as make rebuilds it. The start is the DEF that the finish stage writes from
# 8_final.odb, since the sign-off reader takes no database of the router's schema. The changes only rewire
# spare cells and the pins that they feed, so nothing below the metal may differ.
[frozen]
start = "build/che/pnr/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# Size of ECO 3 and ECO 4 together (ECO 4 run record): no cell added, removed, moved or resized, and at most
# 31 nets rerouted, the 28 whose pins the two changes move (5 and 23) and three for the router's repairs of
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
max = 31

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

# The ring's release edge, the atom stream behind a waiting abort record and the status copy after a ring reset,
# which the bench never tries: its controller leaves the four idle cycles after a ring reset, never holds
# atom_tready low across a core reset and reads no status after a ring reset. The benches count outside a release
# only. The set reset bench is a project check alone, because it reads the core's copy of the set by its
# hierarchical name, which the mutants' builds do not keep.
[[extra_bench]]
top = "che_release_edge_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/AO22x1_ASAP7_75t_L.v", "tests/reset/che_release_edge_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]
top = "che_abort_stall_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/AO22x1_ASAP7_75t_L.v", "tests/ports/che_abort_stall_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "che_status_reset_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/AO22x1_ASAP7_75t_L.v", "tests/ports/che_status_reset_tb.sv"]
plusargs = ["+seed=1"]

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

# Faults of the project's own checks on ECO 4: the netlist without ECO 3's change, and the patched RTL without
# each of ECO 4's repairs
[[fault]]
name = "eco3_unpatched"
build = "python3 tests/faults/eco3_unpatched.py build/che/eco4/pnr/che.v"
command = "make eco4-ring-reset-gate SIM_THREADS=3"
says = "ring_reset: FAIL"
needs = ["build/che/eco4/pnr/che.v"]
release = true

[[fault]]
name = "eco4_abort_unpatched"
build = "python3 tests/faults/eco4_unpatched.py abort build/che/eco4/src/rtl"
command = "make abort-stall ABORT_STALL_RTL_DIR=build/che/eco4/src/rtl"
says = "abort stall: FAIL"

[[fault]]
name = "eco4_status_unpatched"
build = "python3 tests/faults/eco4_unpatched.py status build/che/eco4/src/rtl"
command = "make status-reset STATUS_RESET_RTL_DIR=build/che/eco4/src/rtl"
says = "status reset: FAIL"

[[fault]]
name = "eco4_set_unpatched"
build = "python3 tests/faults/eco4_unpatched.py set build/che/eco4/src/rtl"
command = "make set-reset SET_RESET_RTL_DIR=build/che/eco4/src/rtl"
says = "set reset: FAIL"
