{
  "top": "ddm_rx",
  "files": [
    "rtl/ddm_pkg.sv",
    "rtl/ddm_sram_128x64.sv",
    "rtl/ddm_sram_64x28.sv",
    "rtl/ddm_sram_256x64.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sync.sv",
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
    "rtl/ddm_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddm_rx_tb",
    "files": [
      "tb/ddm_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=cells +case=workload +rx=0",
      "+test=cells +case=targets +rx=5",
      "+test=cells +case=saturation +rx=7",
      "+test=gaps +case=ties +rx=2",
      "+test=resets +case=workload +rx=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +case=targets +rx=6 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=modes +case=threshold +rx=1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=meets +case=framing +rx=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddm_rx/config.mk",
    "sdc": [
      "flow/sdc/ddm_rx_func.sdc"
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
