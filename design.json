{
  "top": "compounder",
  "files": [
    "rtl/compounder_pkg.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/axi_slave.sv",
    "rtl/reg_table.sv",
    "rtl/source_port.sv",
    "rtl/loader.sv",
    "rtl/sequencer.sv",
    "rtl/coord_gen.sv",
    "rtl/fetch_ctrl.sv",
    "rtl/bank_fetch.sv",
    "rtl/corner_select.sv",
    "rtl/lerp.sv",
    "rtl/interp_lane.sv",
    "rtl/accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/output_packer.sv",
    "rtl/compounder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "compounder_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/compounder_bench_pkg.sv",
      "tb/compounder_harness.sv",
      "tb/compounder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=regs",
      "+test=workload",
      "+test=backpressure",
      "+test=steer2020",
      "+test=frames",
      "+test=midframe",
      "+test=misprogram",
      "+test=heldword",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/compounder_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/compounder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
