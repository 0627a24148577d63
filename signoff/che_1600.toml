include = "signoff/che_1600.limits.toml"
name = "che_1600"
design = "design_1600.json"
patience = 3

[vars]
layout = "build/che/pnr"

[files]
synth = "build/che/synth/che.v"
def = "$layout/8_final.def"
gds = "$layout/che.gds"

# The func constraints take the grade's core period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_PERIOD_PS = "625" }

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

# Release 2.0 goals at the 1.6 GHz grade, on layout l9 and the workload run at 625 ps: release 1.3's
# power bound (10% below release 1.2's 137.54 mW), the leakage that SLVT at the specification's 25% cap gives
# (2.248 mW, from l8's measured 1.98 mW and the typical Liberty views; l9 speed grade record), and a setup guard
# at SS for the SRAMs' typical-only timing
[[goal]]
figure = "power_mw"
max = 123.7

[[goal]]
figure = "leakage_power_mw"
max = 2.25

[[goal]]
figure = "setup_slack_ns"
min = 0.010
