{
  "top": "bfr",
  "files": [
    "build/lp/src/rtl/bfr_pkg.sv",
    "build/lp/src/rtl/bfr_sync.sv",
    "build/lp/src/rtl/bfr_reset_sync.sv",
    "build/lp/src/rtl/bfr_clock_gate.sv",
    "build/lp/src/rtl/bfr_sram_256x64.sv",
    "build/lp/src/rtl/bfr_sram_256x128.sv",
    "build/lp/src/rtl/bfr_ingress.sv",
    "build/lp/src/rtl/bfr_rbuf.sv",
    "build/lp/src/rtl/bfr_unpack.sv",
    "build/lp/src/rtl/bfr_angle_rom.sv",
    "build/lp/src/rtl/bfr_dot2.sv",
    "build/lp/src/rtl/bfr_rot_unit.sv",
    "build/lp/src/rtl/bfr_lane.sv",
    "build/lp/src/rtl/bfr_tone_fifo.sv",
    "build/lp/src/rtl/bfr_edge.sv",
    "build/lp/src/rtl/bfr_phase_acc.sv",
    "build/lp/src/rtl/bfr_col_rot.sv",
    "build/lp/src/rtl/bfr_merge.sv",
    "build/lp/src/rtl/bfr_pmap.sv",
    "build/lp/src/rtl/bfr_pcd.sv",
    "build/lp/src/rtl/bfr_apb_bridge.sv",
    "build/lp/src/rtl/bfr_regs.sv",
    "build/lp/src/rtl/bfr.sv"
  ],
  "inc": [
    "build/lp/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "clk_apb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfr_tb",
    "files": [
      "build/eco/src/tb/bfr_tb_pkg.sv",
      "build/eco/src/tb/bfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codebooks,commit",
      "+test=mixed",
      "+test=errors,registers",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset_pair",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=busy_drop,busy_window,busy_map",
      "+test=ctrl_change,ctrl_check,reset_drop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
