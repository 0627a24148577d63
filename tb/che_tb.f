rtl/che_pkg.sv
rtl/che.sv
rtl/che_atom_out.sv
rtl/che_clock_gate.sv
rtl/che_float2fix.sv
rtl/che_fma.sv
rtl/che_int2float.sv
rtl/che_intake.sv
rtl/che_lane.sv
rtl/che_peak.sv
rtl/che_refit.sv
rtl/che_reset_sync.sv
rtl/che_ring.sv
rtl/che_rowfactor.sv
rtl/che_rsqrt_seed.sv
rtl/che_seq.sv
rtl/che_sram_128x64.sv
rtl/che_sram_256x128.sv
rtl/che_sram_256x64.sv
rtl/che_sram_32x46.sv
rtl/che_sync.sv
rtl/che_twiddle.sv
rtl/che_xbar.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/models/fakeram7_128x64.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeram_32x46.v
tb/che_tb.sv
