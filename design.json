{
  "top": "marcy_syn",
  "files": [
    "rtl/marcy_pkg.sv",
    "rtl/marcy_syn.sv",
    "rtl/pass_sched.sv",
    "rtl/loader.sv",
    "rtl/bank_port.sv",
    "rtl/group_map.sv",
    "rtl/xbar_rd.sv",
    "rtl/xbar_wr.sv",
    "rtl/bfly_array.sv",
    "rtl/bfly_layer.sv",
    "rtl/gf_mul13.sv",
    "rtl/bfly_unit.sv",
    "rtl/twiddle_gen.sv",
    "rtl/fold_unit.sv",
    "rtl/fold_bank.sv",
    "rtl/syn_out.sv",
    "rtl/ct_intake.sv",
    "rtl/wt_intake.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/core_status.sv",
    "rtl/hs_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "marcy_syn_tb",
    "files": [
      "tb/syn_ref_pkg.sv",
      "tb/marcy_syn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=backpressure",
      "+test=keychange",
      "+test=single",
      "+test=protocol",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_core +seed=2",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/marcy_syn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ciphertext_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
