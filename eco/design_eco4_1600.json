{
  "top": "che",
  "files": [
    "build/che/eco4/src/rtl/che_pkg.sv",
    "build/che/eco4/src/rtl/che.sv",
    "build/che/eco4/src/rtl/che_atom_out.sv",
    "build/che/eco4/src/rtl/che_clock_gate.sv",
    "build/che/eco4/src/rtl/che_float2fix.sv",
    "build/che/eco4/src/rtl/che_fma.sv",
    "build/che/eco4/src/rtl/che_int2float.sv",
    "build/che/eco4/src/rtl/che_intake.sv",
    "build/che/eco4/src/rtl/che_lane.sv",
    "build/che/eco4/src/rtl/che_peak.sv",
    "build/che/eco4/src/rtl/che_refit.sv",
    "build/che/eco4/src/rtl/che_reset_sync.sv",
    "build/che/eco4/src/rtl/che_ring.sv",
    "build/che/eco4/src/rtl/che_rowfactor.sv",
    "build/che/eco4/src/rtl/che_rsqrt_seed.sv",
    "build/che/eco4/src/rtl/che_seq.sv",
    "build/che/eco4/src/rtl/che_sram_128x64.sv",
    "build/che/eco4/src/rtl/che_sram_256x128.sv",
    "build/che/eco4/src/rtl/che_sram_256x64.sv",
    "build/che/eco4/src/rtl/che_sram_32x46.sv",
    "build/che/eco4/src/rtl/che_sync.sv",
    "build/che/eco4/src/rtl/che_twiddle.sv",
    "build/che/eco4/src/rtl/che_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "che_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/models/AO22x1_ASAP7_75t_L.v",
      "tb/che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.624",
      "+test=paths +period_ns=0.624",
      "+test=stops +period_ns=0.624",
      "+test=backpressure +seed=1 +period_ns=0.624",
      "+test=framing +period_ns=0.624",
      "+test=ring +period_ns=0.624",
      "+test=config +seed=1 +period_ns=0.624",
      "+test=resets +seed=1 +period_ns=0.624",
      "+test=backpressure +seed=2 +period_ns=0.624",
      "+test=config +seed=2 +period_ns=0.624",
      "+test=resets +seed=2 +period_ns=0.624",
      "+test=resets +seed=3 +period_ns=0.624"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/che_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/che_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grid_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
