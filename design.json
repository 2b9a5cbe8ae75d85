{
  "top": "dingle_tps",
  "files": [
    "rtl/tps_pkg.sv",
    "rtl/tps_sync.sv",
    "rtl/tps_reset_sync.sv",
    "rtl/tps_clock_gate.sv",
    "rtl/tps_sram_2p_256x32.sv",
    "rtl/tps_sram_1p_256x48.sv",
    "rtl/tps_sram_1p_64x64.sv",
    "rtl/tps_passthru.sv",
    "rtl/tps_ahb_regs.sv",
    "rtl/tps_cfg_cdc.sv",
    "rtl/tps_status_cdc.sv",
    "rtl/tps_stream_out.sv",
    "rtl/tps_stream_in.sv",
    "rtl/tps_front_end.sv",
    "rtl/tps_distance.sv",
    "rtl/tps_labeler_free.sv",
    "rtl/tps_labeler_assign.sv",
    "rtl/tps_labeler_merge.sv",
    "rtl/tps_labeler.sv",
    "rtl/tps_splitter.sv",
    "rtl/dingle_tps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "tb_dingle_tps",
    "files": [
      "tb/tb_dingle_pkg.sv",
      "tb/tb_stream_check.sv",
      "tb/tb_passthru_check.sv",
      "tb/tb_dingle_tps.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=single",
      "+test=b2b",
      "+test=stalls",
      "+test=reset_pix +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_fab +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=regions",
      "+test=rowend",
      "+test=review",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tps_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dingle_tps/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
