{
  "top": "rld_tile",
  "files": [
    "build/rld_top_eco/src/rtl/rld_pkg.sv",
    "build/rld_top_eco/src/rtl/rld_filter.sv",
    "build/rld_top_eco/src/rtl/rld_line_buffer.sv",
    "build/rld_top_eco/src/rtl/rld_x_taps.sv",
    "build/rld_top_eco/src/rtl/rld_divmul.sv",
    "build/rld_top_eco/src/rtl/rld_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rld_top_tb",
    "files": [
      "build/rld_top_eco/src/rtl/rld_apb_regs.sv",
      "build/rld_top_eco/src/rtl/rld_clock_gate.sv",
      "build/rld_top_eco/src/rtl/rld_companion_ring.sv",
      "build/rld_top_eco/src/rtl/rld_control.sv",
      "build/rld_top_eco/src/rtl/rld_output.sv",
      "build/rld_top_eco/src/rtl/rld_reset_sync.sv",
      "build/rld_top_eco/src/rtl/rld_sequencer.sv",
      "build/rld_top_eco/src/rtl/rld_slot_pipe.sv",
      "build/rld_top_eco/src/rtl/rld_sram.sv",
      "build/rld_top_eco/src/rtl/rld_stream_slave.sv",
      "build/rld_top_eco/src/rtl/rld_sync.sv",
      "build/rld_top_eco/src/rtl/rld_tap_feeder.sv",
      "build/rld_top_eco/src/rtl/rld_top.sv",
      "build/rld_top_eco/src/rtl/rld_window.sv",
      "build/rld_top_eco/src/tb/rld_ref_pkg.sv",
      "build/rld_top_eco/src/tb/rld_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_lane[0].u_tile",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=back",
      "+test=gaps",
      "+test=tlast",
      "+test=abort",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rld_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rld_tile_175/config.mk",
    "sdc": [
      "constraints/rld_tile_175.func.sdc"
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
