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
    "top": "rsq_tb",
    "files": [
      "rtl/rsq_pkg.sv",
      "rtl/rsq_sync_2ff.sv",
      "rtl/rsq_reset_sync.sv",
      "rtl/rsq_ahb_regs.sv",
      "rtl/rsq_cfg_sync.sv",
      "rtl/rsq_err_count.sv",
      "rtl/rsq_merge.sv",
      "rtl/rsq_head_mux.sv",
      "rtl/rsq_noc_out.sv",
      "rtl/rsq_top.sv",
      "tb/rsq_sram_inject_pkg.sv",
      "model/rsq_ref_pkg.sv",
      "tb/rsq_tb_pkg.sv",
      "tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=flow",
      "+test=errors",
      "+test=gaps",
      "+test=disable",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake_reset",
      "+test=random_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random_reset +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random_reset +seed=29 +verilator+rand+reset+2 +verilator+seed+29"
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