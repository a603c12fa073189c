{
  "top": "shp",
  "files": [
    "rtl/shp_pkg.sv",
    "rtl/shp_tables_pkg.sv",
    "rtl/shp_datapath_pkg.sv",
    "rtl/shp.sv",
    "rtl/shp_bandpass.sv",
    "rtl/shp_carry_save.sv",
    "rtl/shp_clock_gate.sv",
    "rtl/shp_coefficient_recode.sv",
    "rtl/shp_coherence.sv",
    "rtl/shp_coring.sv",
    "rtl/shp_datapath.sv",
    "rtl/shp_direction.sv",
    "rtl/shp_front.sv",
    "rtl/shp_gain.sv",
    "rtl/shp_gradient_bank.sv",
    "rtl/shp_line_buffer.sv",
    "rtl/shp_min_max.sv",
    "rtl/shp_output_stage.sv",
    "rtl/shp_reset_sync.sv",
    "rtl/shp_ring_node.sv",
    "rtl/shp_sram_256x128.sv",
    "rtl/shp_stream_control.sv",
    "rtl/shp_sync.sv",
    "rtl/shp_tap_select.sv",
    "rtl/shp_update.sv",
    "rtl/shp_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "shp_tb",
    "files": [
      "tb/shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal",
      "+test=edges",
      "+test=sizes",
      "+test=workload",
      "+test=update",
      "+test=errors",
      "+test=ring",
      "+test=resets",
      "+test=ring_reset",
      "+test=pixel_reset",
      "+test=random_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/shp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
