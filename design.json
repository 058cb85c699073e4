{
  "top": "chain_router",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/ram_2p_1024x32.sv",
    "rtl/ram_2p_512x32.sv",
    "rtl/gray_fifo.sv",
    "rtl/cmd_fifo.sv",
    "rtl/south_unit.sv",
    "rtl/cfg_regs.sv",
    "rtl/reorder_tracker.sv",
    "rtl/north_unit.sv",
    "rtl/read_buffer.sv",
    "rtl/write_buffer.sv",
    "rtl/mem_port.sv",
    "rtl/chain_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_frm",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_mem",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_frm_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chain_router_tb",
    "files": [
      "tb/test_modes.sv",
      "tb/chain_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2 +mem_period_ns=7",
      "+test=errors",
      "+test=late",
      "+test=writes",
      "+test=reset_frm",
      "+test=reset_mem",
      "+test=resets_min +seed=3",
      "+test=sync_window",
      "+test=chain_end",
      "+test=test_modes +seed=2",
      "+test=pacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chain_router_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
