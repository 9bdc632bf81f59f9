{
  "top": "rls_solver",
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
    "rtl/rls_tile.sv",
    "rtl/rls_reset_sync.sv",
    "rtl/rls_reset_tree.sv",
    "rtl/rls_sram_256x64.sv",
    "rtl/rls_axi_slave.sv",
    "rtl/rls_regs.sv",
    "rtl/rls_window.sv",
    "rtl/rls_lane_ctl.sv",
    "rtl/rls_capture.sv",
    "rtl/rls_frame_sched.sv",
    "rtl/rls_snapshot.sv",
    "rtl/rls_tap_return.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "axi_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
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
    "top": "rls_solver_tb",
    "files": [
      "tb/rls_solver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=snapshot",
      "+test=saturation",
      "+test=frames",
      "+test=conflicts",
      "+test=phases",
      "+test=lane_copies",
      "+test=init_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rls_model.py",
  "macros": [
    "fakeram_256x64",
    "rls_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rls_solver/config.mk",
    "sdc": [
      "constraints/rls_solver_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": 59
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}