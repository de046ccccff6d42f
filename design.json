{
  "top": "hepatica_bev",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/bev_ahb_slave.sv",
    "rtl/bev_control.sv",
    "rtl/bev_remap_table.sv",
    "rtl/bev_addr_gen.sv",
    "rtl/bev_weights_fifo.sv",
    "rtl/bev_lane.sv",
    "rtl/bev_reduce.sv",
    "rtl/bev_lane_filter.sv",
    "rtl/bev_evidence.sv",
    "rtl/bev_gain_est.sv",
    "rtl/bev_ego_pred.sv",
    "rtl/hepatica_bev.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.84,
      "target_ns": 7.84
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hepatica_bev_tb",
    "files": [
      "tb/bev_tb_pkg.sv",
      "tb/bev_tb_ahb_master.sv",
      "tb/bev_tb_fetch_engine.sv",
      "tb/bev_tb_scoreboard.sv",
      "tb/hepatica_bev_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lat1",
      "+test=lat256",
      "+test=random +seed=1",
      "+test=tall +seed=2",
      "+test=gains",
      "+test=evidence",
      "+test=tblerr_ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=3",
      "+test=xfer_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hepatica_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
