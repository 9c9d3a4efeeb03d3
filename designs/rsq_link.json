{
  "top": "rsq_link",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/rsq_clock_gate.sv",
    "rtl/rsq_sram_2p.sv",
    "rtl/rsq_crc32.sv",
    "rtl/rsq_secded_enc.sv",
    "rtl/rsq_secded_dec.sv",
    "rtl/rsq_link_rx.sv",
    "rtl/rsq_skew_buf.sv",
    "rtl/rsq_prefetch.sv",
    "rtl/rsq_credit.sv",
    "rtl/rsq_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsq_link_tb",
    "files": [
      "rtl/rsq_pkg.sv",
      "tb/rsq_sram_inject_pkg.sv",
      "model/rsq_ref_pkg.sv",
      "tb/rsq_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=releases",
      "+test=errors",
      "+test=ecc",
      "+test=credits",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=3",
      "+test=random +seed=17",
      "+test=random_reset +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsq_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_link/config.mk",
    "sdc": [
      "constraints/rsq_link.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}