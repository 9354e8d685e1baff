{
  "top": "marcy_syn",
  "files": [
    "build/marcy_syn_1k/src/rtl/marcy_pkg.sv",
    "build/marcy_syn_1k/src/rtl/marcy_syn.sv",
    "build/marcy_syn_1k/src/rtl/pass_sched.sv",
    "build/marcy_syn_1k/src/rtl/loader.sv",
    "build/marcy_syn_1k/src/rtl/bank_port.sv",
    "build/marcy_syn_1k/src/rtl/group_map.sv",
    "build/marcy_syn_1k/src/rtl/xbar_rd.sv",
    "build/marcy_syn_1k/src/rtl/xbar_wr.sv",
    "build/marcy_syn_1k/src/rtl/bfly_array.sv",
    "build/marcy_syn_1k/src/rtl/bfly_layer.sv",
    "build/marcy_syn_1k/src/rtl/gf_mul13.sv",
    "build/marcy_syn_1k/src/rtl/bfly_unit.sv",
    "build/marcy_syn_1k/src/rtl/twiddle_gen.sv",
    "build/marcy_syn_1k/src/rtl/fold_unit.sv",
    "build/marcy_syn_1k/src/rtl/fold_bank.sv",
    "build/marcy_syn_1k/src/rtl/syn_out.sv",
    "build/marcy_syn_1k/src/rtl/ct_intake.sv",
    "build/marcy_syn_1k/src/rtl/wt_intake.sv",
    "build/marcy_syn_1k/src/rtl/ring_node.sv",
    "build/marcy_syn_1k/src/rtl/cfg_regs.sv",
    "build/marcy_syn_1k/src/rtl/core_status.sv",
    "build/marcy_syn_1k/src/rtl/hs_sync.sv",
    "build/marcy_syn_1k/src/rtl/sram_1p_1024x64.sv",
    "build/marcy_syn_1k/src/rtl/sram_1p_512x16.sv",
    "build/marcy_syn_1k/src/rtl/sram_2p_1024x32.sv",
    "build/marcy_syn_1k/src/rtl/clock_gate.sv",
    "build/marcy_syn_1k/src/rtl/sync_2ff.sv",
    "build/marcy_syn_1k/src/rtl/reset_sync.sv"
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
      "build/marcy_syn_1k/src/tb/syn_ref_pkg.sv",
      "build/marcy_syn_1k/src/tb/marcy_syn_tb.sv"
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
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
