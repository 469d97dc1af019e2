{
  "top": "boxfish_dof",
  "files": [
    "rtl/dof_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/line_sram.sv",
    "rtl/tile_config.sv",
    "rtl/tile_csa.sv",
    "rtl/tile_div1023.sv",
    "rtl/tile_entry.sv",
    "rtl/tile_gather.sv",
    "rtl/tile_miss.sv",
    "rtl/tile_normalize.sv",
    "rtl/tile_position.sv",
    "rtl/tile_product.sv",
    "rtl/tile_reciprocal.sv",
    "rtl/tile_window.sv",
    "rtl/dof_tile.sv",
    "rtl/skid_buffer.sv",
    "rtl/packet_decoder.sv",
    "rtl/layer_join.sv",
    "rtl/field_sequencer.sv",
    "rtl/line_buffer.sv",
    "rtl/column_stack.sv",
    "rtl/depth_sort.sv",
    "rtl/over_stage.sv",
    "rtl/compositor.sv",
    "rtl/output_stage.sv",
    "rtl/boxfish_dof.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "boxfish_dof_tb",
    "files": [
      "tb/boxfish_dof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=cases",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=realign",
      "+test=realign_lost",
      "+test=realign_fields",
      "+test=realign_cuts",
      "+test=config",
      "+test=blanking",
      "+test=reset",
      "+test=arith"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dof_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "dof_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/boxfish_dof/config.mk",
    "sdc": [
      "flow/sdc/boxfish_dof_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
