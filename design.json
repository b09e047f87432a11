{
  "top": "jessheim_dpd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clocked_reset_sync.sv",
    "rtl/lut_ram.sv",
    "rtl/delay_ram.sv",
    "rtl/capture_ram.sv",
    "rtl/window_unit.sv",
    "rtl/envelope_unit.sv",
    "rtl/actuator_unit.sv",
    "rtl/lut_update_unit.sv",
    "rtl/reference_delay.sv",
    "rtl/transmit_chain.sv",
    "rtl/feedback_fifo.sv",
    "rtl/capture_unit.sv",
    "rtl/adaptation_engine.sv",
    "rtl/config_unit.sv",
    "rtl/status_unit.sv",
    "rtl/jessheim_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "fb_clk",
      "period_ns": 30.075,
      "target_ns": 30.075
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jessheim_dpd_tb",
    "files": [
      "tb/jessheim_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=window_edges",
      "+test=packets",
      "+test=capture_phase",
      "+test=capture_idle",
      "+test=resets",
      "+test=lut_access",
      "+test=buffers",
      "+test=realign",
      "+test=references",
      "+test=training"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jessheim_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_133.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Multi-mode Coordinate Rotation Digital Computer (CORDIC)"
    ]
  }
}
