{
  "top": "manaus_ec",
  "files": [
    "rtl/manaus_ec_pkg.sv",
    "rtl/sine_table_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/context_sequencer.sv",
    "rtl/context_store.sv",
    "rtl/delay_line.sv",
    "rtl/echo_canceller.sv",
    "rtl/multiplier_12x14.sv",
    "rtl/notch.sv",
    "rtl/ram_capture.sv",
    "rtl/ram_context.sv",
    "rtl/ram_delay.sv",
    "rtl/residual.sv",
    "rtl/rls_accumulator.sv",
    "rtl/rls_capture.sv",
    "rtl/rls_divider.sv",
    "rtl/rls_engine.sv",
    "rtl/rls_product_sum.sv",
    "rtl/rls_solver.sv",
    "rtl/rls_tag.sv",
    "rtl/row_write_fields.sv",
    "rtl/sine_cosine.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/manaus_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "manaus_ec_tb",
    "files": [
      "model/sram/fakeregfile_128x64.sv",
      "model/sram/fakeram_256x64.sv",
      "model/sram/fakeram7_64x256.sv",
      "model/manaus_ec_model.sv",
      "tb/manaus_ec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=strobes",
      "+test=frames",
      "+test=writeback",
      "+test=tone",
      "+test=extremes",
      "+test=preload",
      "+test=retune",
      "+test=delay",
      "+test=regs",
      "+test=gaps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/manaus_ec_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/manaus_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}