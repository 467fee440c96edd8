{
  "top": "cdec_top",
  "files": [
    "build/g160/rtl/cdec_pkg.sv",
    "build/g160/rtl/cdec_sync_2ff.sv",
    "build/g160/rtl/cdec_reset_sync.sv",
    "build/g160/rtl/cdec_clock_gate.sv",
    "build/g160/rtl/cdec_sram_2p_256x32.sv",
    "build/g160/rtl/cdec_sram_1p_256x64.sv",
    "build/g160/rtl/cdec_toggle_handshake.sv",
    "build/g160/rtl/cdec_ring_node.sv",
    "build/g160/rtl/cdec_col_if.sv",
    "build/g160/rtl/cdec_sweep_ctrl.sv",
    "build/g160/rtl/cdec_acc_lane.sv",
    "build/g160/rtl/cdec_gain_lane.sv",
    "build/g160/rtl/cdec_result_reg.sv",
    "build/g160/rtl/cdec_part_regs.sv",
    "build/g160/rtl/cdec_bist_collar.sv",
    "build/g160/rtl/cdec_part.sv",
    "build/g160/rtl/cdec_pipe.sv",
    "build/g160/rtl/cdec_sequencer.sv",
    "build/g160/rtl/cdec_linebuf_ctrl.sv",
    "build/g160/rtl/cdec_linebuf_collar.sv",
    "build/g160/rtl/cdec_readout.sv",
    "build/g160/rtl/cdec_out_fifo.sv",
    "build/g160/rtl/cdec_mbist_ctrl.sv",
    "build/g160/rtl/cdec_ring_master.sv",
    "build/g160/rtl/cdec_top_regs.sv",
    "build/g160/rtl/cdec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cdec_tb",
    "files": [
      "tb/cdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_busy",
      "+test=backpressure",
      "+test=col_error",
      "+test=coef_refuse",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=7",
      "+test=reset_handshake",
      "+test=ring_regs",
      "+test=short_rows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cdec_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdec_top/config.mk",
    "sdc": [
      "flow/sdc/cdec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 66560
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
