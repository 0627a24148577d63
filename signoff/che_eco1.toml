include = "signoff/che.limits.toml"
name = "che_eco1"
design = "eco/design_eco1.json"
patience = 3

[vars]
layout = "build/che/eco1/pnr"

[files]
synth = "build/che/eco1/synth/che.v"
def = "$layout/8_final.def"
gds = "$layout/che.gds"

# ECO 1 starts from the routed layout of release 1.1, as make rebuilds it. The start is the DEF that the finish
# stage writes from 8_final.odb, since the sign-off reader takes no database of this router's schema.
# The exceptions are the cells that eco1_changes.rpt lists as removed or moved.
[frozen]
start = "build/che/pnr/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_110483_", "_110484_", "_110485_", "_110487_", "_110488_", "_110489_", "_110491_", "_110492_",
    "_110493_", "_110495_", "_110496_", "_110527_", "_110531_", "_110705_", "_110706_", "_110708_",
    "_110709_", "_110731_", "_110733_", "_121079_", "_134288_", "_134289_", "_134403_", "_134404_",
    "_134405_", "_134406_", "_134407_", "_134408_", "_134409_", "_134410_", "_134411_", "_134412_",
    "_134413_", "_134414_", "_134415_", "_134416_", "_134417_", "_134418_", "_134419_", "_134420_",
    "_134421_", "_134422_", "_136472_", "_136477_", "_136478_", "_136479_", "_136480_", "_136864_",
    "_136865_", "_136866_", "_136867_", "rebuffer2185", "rebuffer2186", "fanout7534", "remap9476",
    "rebuffer11279", "_092846_", "_092847_", "_093750_", "_093751_", "_110707_"
]
reason = "the netlist update removes the old logic of the nine reads, and placement moves cells that the update rewired or resized to make room"

# ECO 1 size, bounded by the patch before the run (see the ECO 1 run record)
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 231

[[goal]]
figure = "cells_moved"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 3000

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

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
reason = "request and acknowledge toggles, the enable level and the core's reset state, each through two stages"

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

# Faults of the project's own checks on ECO 1
[[fault]]
name = "eco1_rowfactor_unpatched"
build = "python3 tests/faults/eco1_rowfactor_unpatched.py eco/eco1.patch"
command = "make eco1-synth SYNTH_THREADS=3"
says = "ECO 1 SYNTHESIS FAIL"
