{
  "top": "risk_slice",
  "files": [
    "rtl/mqr_pkg.sv",
    "rtl/slice/risk_slice_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/risk_slice_intake.sv",
    "rtl/slice/risk_slice_arbiter.sv",
    "rtl/slice/risk_slice_window.sv",
    "rtl/slice/risk_slice_check.sv",
    "rtl/slice/risk_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0343,
      "target_ns": 1.0343
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mqr_tb",
    "files": [
      "rtl/top/*.sv",
      "model/mqr_ref_pkg.sv",
      "tb/mqr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mqr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/risk_slice/settings.tcl",
    "sdc": [
      "constraints/risk_slice.sdc"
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
