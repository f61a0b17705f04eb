{
  "top": "mqr_top",
  "files": [
    "rtl/mqr_pkg.sv",
    "rtl/slice/risk_slice_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/risk_slice_intake.sv",
    "rtl/slice/risk_slice_arbiter.sv",
    "rtl/slice/risk_slice_window.sv",
    "rtl/slice/risk_slice_check.sv",
    "rtl/slice/risk_slice.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0343,
      "target_ns": 1.0343
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mqr_tb",
    "files": [
      "model/mqr_ref_pkg.sv",
      "tb/mqr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=same_key +seed=1",
      "+test=rejects +seed=1",
      "+test=ahb +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=messages +seed=1",
      "+test=short +seed=1",
      "+test=idle +seed=1",
      "+test=spec_cases +seed=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2 +halts=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mqr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "risk_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqr_top/config.tcl",
    "sdc": [
      "constraints/mqr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_legs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
