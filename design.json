{
  "top": "afton_agc",
  "files": [
    "rtl/afton_pkg.sv",
    "rtl/lib/afton_clock_gate.sv",
    "rtl/lib/afton_clock_mux.sv",
    "rtl/lib/afton_synchronizer.sv",
    "rtl/lib/afton_reset_synchronizer.sv",
    "rtl/lib/afton_sram_1p_256x48.sv",
    "rtl/lib/afton_sram_2p_256x16.sv",
    "rtl/chain/afton_booth_encoder.sv",
    "rtl/chain/afton_booth_product.sv",
    "rtl/chain/afton_carry_save_tree.sv",
    "rtl/chain/afton_canceller_lane.sv",
    "rtl/chain/afton_carry_select_adder.sv",
    "rtl/chain/afton_gain.sv",
    "rtl/chain/afton_histogram_bank.sv",
    "rtl/chain/afton_histogram.sv",
    "rtl/chain/afton_lms.sv",
    "rtl/chain/afton_power.sv",
    "rtl/chain/afton_chain.sv",
    "rtl/top/afton_access_port.sv",
    "rtl/top/afton_apb_slave.sv",
    "rtl/top/afton_chain_band.sv",
    "rtl/top/afton_gain_decision.sv",
    "rtl/top/afton_gate_sequencer.sv",
    "rtl/top/afton_sine_table.sv",
    "rtl/top/afton_rotator.sv",
    "rtl/top/afton_reference_bank.sv",
    "rtl/top/afton_register_block.sv",
    "rtl/afton_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.326,
      "target_ns": 7.326
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afton_agc_tb",
    "files": [
      "tb/afton_tb_pkg.sv",
      "tb/afton_agc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=lms",
      "+test=agc",
      "+test=gating",
      "+test=histogram",
      "+test=apb",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=nco",
      "+test=freeze"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/afton_model.py",
  "macros": [
    "afton_chain",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/afton_agc.tcl",
    "sdc": [
      "constraints/afton_agc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chain_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
