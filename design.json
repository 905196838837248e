{
  "top": "ddm_top",
  "files": [
    "rtl/ddm_pkg.sv",
    "rtl/ddm_sram_128x64.sv",
    "rtl/ddm_sram_64x28.sv",
    "rtl/ddm_sram_256x64.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sync.sv",
    "rtl/ddm_reset_sync.sv",
    "rtl/ddm_booth_digits.sv",
    "rtl/ddm_booth_rows.sv",
    "rtl/ddm_csa_tree.sv",
    "rtl/ddm_twiddle.sv",
    "rtl/ddm_stage.sv",
    "rtl/ddm_rotator.sv",
    "rtl/ddm_mac_lane.sv",
    "rtl/ddm_factor_store.sv",
    "rtl/ddm_result.sv",
    "rtl/ddm_energy.sv",
    "rtl/ddm_rx_ctrl.sv",
    "rtl/ddm_rx.sv",
    "rtl/ddm_cube_port.sv",
    "rtl/ddm_cube_fanout.sv",
    "rtl/ddm_sequencer.sv",
    "rtl/ddm_selector.sv",
    "rtl/ddm_framer.sv",
    "rtl/ddm_rec_port.sv",
    "rtl/ddm_phase_acc.sv",
    "rtl/ddm_regs.sv",
    "rtl/ddm_ring_node.sv",
    "rtl/ddm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddm_top_tb",
    "files": [
      "tb/ddm_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=slow",
      "+test=sparse",
      "+test=threshold",
      "+test=refactor",
      "+test=saturation",
      "+test=ties",
      "+test=framing",
      "+test=targets",
      "+test=core_reset",
      "+test=ring +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x64",
    "ddm_rx"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddm_top/config.mk",
    "sdc": [
      "flow/sdc/ddm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
