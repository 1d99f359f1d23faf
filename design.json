{
  "top": "bfr",
  "files": [
    "rtl/bfr_pkg.sv",
    "rtl/bfr_sync.sv",
    "rtl/bfr_reset_sync.sv",
    "rtl/bfr_clock_gate.sv",
    "rtl/bfr_sram_256x64.sv",
    "rtl/bfr_sram_256x128.sv",
    "rtl/bfr_ingress.sv",
    "rtl/bfr_rbuf.sv",
    "rtl/bfr_unpack.sv",
    "rtl/bfr_angle_rom.sv",
    "rtl/bfr_dot2.sv",
    "rtl/bfr_rot_unit.sv",
    "rtl/bfr_lane.sv",
    "rtl/bfr_tone_fifo.sv",
    "rtl/bfr_edge.sv",
    "rtl/bfr_phase_acc.sv",
    "rtl/bfr_col_rot.sv",
    "rtl/bfr_merge.sv",
    "rtl/bfr_pmap.sv",
    "rtl/bfr_pcd.sv",
    "rtl/bfr_apb_bridge.sv",
    "rtl/bfr_regs.sv",
    "rtl/bfr.sv"
  ],
  "inc": [
    "rtl"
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
      "tb/bfr_tb_pkg.sv",
      "tb/bfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codebooks",
      "+test=mixed",
      "+test=errors",
      "+test=commit",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset_pair",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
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
    "figure": "lane_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
