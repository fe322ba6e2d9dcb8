{
  "top": "tatoosh_tsa",
  "files": [
    "rtl/tsa_sync.sv",
    "rtl/tsa_reset_sync.sv",
    "rtl/tsa_clock_gate.sv",
    "rtl/tsa_sram_2p_512x32.sv",
    "rtl/tsa_sram_1p_256x64.sv",
    "rtl/tsa_sincos_rom.sv",
    "rtl/tsa_input.sv",
    "rtl/tsa_hyp_rotator.sv",
    "rtl/tsa_correlator.sv",
    "rtl/tsa_frame_sync.sv",
    "rtl/tsa_header_angle.sv",
    "rtl/tsa_header_collect.sv",
    "rtl/tsa_slice_decoder.sv",
    "rtl/tsa_replay.sv",
    "rtl/tsa_context.sv",
    "rtl/tsa_loops.sv",
    "rtl/tsa_carrier.sv",
    "rtl/tsa_egress.sv",
    "rtl/tsa_apb_regs.sv",
    "rtl/tatoosh_tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "tatoosh_tsa_tb",
    "files": [
      "tb/tatoosh_tsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=relock",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=overflow",
      "+test=lane1",
      "+test=config",
      "+test=gaps",
      "+test=invalid",
      "+test=carrier",
      "+test=header_noise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsa_model.py",
  "macros": [
    {
      "name": "RM_IHPSG13_2P_512x32_c2_bm_bist",
      "instances": [
        "u_replay.u_lane0_ram.u_macro",
        "u_replay.u_lane1_ram.u_macro",
        "u_egress.u_lane0_ram.u_macro",
        "u_egress.u_lane1_ram.u_macro"
      ]
    },
    {
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist",
      "instances": [
        "u_context.u_ram.u_macro"
      ]
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/tatoosh_tsa_func.sdc",
      "flow/constraints/tatoosh_tsa_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
