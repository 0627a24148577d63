tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/models/fakeram7_128x64.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeram_32x46.v
tests/reset/che_ring_reset_tb.sv
