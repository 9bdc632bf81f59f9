{
  "top": "rls_tile",
  "files": [
    "rtl/rls_pkg.sv",
    "rtl/rls_clock_gate.sv",
    "rtl/rls_factor_file.sv",
    "rtl/rls_sample_in.sv",
    "rtl/rls_boundary.sv",
    "rtl/rls_rotator.sv",
    "rtl/rls_tap_update.sv",
    "rtl/rls_sequencer.sv",
    "rtl/rls_condition.sv",
    "rtl/rls_tap_out.sv",
    "rtl/rls_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rls_tile_tb",
    "files": [
      "tb/rls_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=workload",
      "+test=restart",
      "+test=snapshot",
      "+test=saturation",
      "+test=reset"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "model/rls_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rls_tile/config.mk",
    "sdc": [
      "constraints/rls_tile_func.sdc"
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