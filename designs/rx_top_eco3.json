{
  "top": "rx_top",
  "files": [
    "build/eco3/source/rtl/rx_sync_2ff.sv",
    "build/eco3/source/rtl/rx_clock_gate.sv",
    "build/eco3/source/rtl/rx_sram_512x64.sv",
    "build/eco3/source/rtl/rx_sram_256x64.sv",
    "build/eco3/source/rtl/rx_sample_buffer.sv",
    "build/eco3/source/rtl/rx_farrow.sv",
    "build/eco3/source/rtl/rx_chirp_gen.sv",
    "build/eco3/source/rtl/rx_twiddle.sv",
    "build/eco3/source/rtl/rx_butterfly.sv",
    "build/eco3/source/rtl/rx_fft_ctrl.sv",
    "build/eco3/source/rtl/rx_power.sv",
    "build/eco3/source/rtl/rx_pass_ctrl.sv",
    "build/eco3/source/rtl/rx_partition.sv",
    "build/eco3/source/rtl/rx_sram_512x32.sv",
    "build/eco3/source/rtl/rx_sram_512x32_2p.sv",
    "build/eco3/source/rtl/rx_reset_sync.sv",
    "build/eco3/source/rtl/rx_ring.sv",
    "build/eco3/source/rtl/rx_ring_cdc.sv",
    "build/eco3/source/rtl/rx_regs.sv",
    "build/eco3/source/rtl/rx_seq.sv",
    "build/eco3/source/rtl/rx_combiner.sv",
    "build/eco3/source/rtl/rx_pick.sv",
    "build/eco3/source/rtl/rx_profile.sv",
    "build/eco3/source/rtl/rx_doppler_loop.sv",
    "build/eco3/source/rtl/rx_result.sv",
    "build/eco3/source/rtl/rx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_top_tb",
    "files": [
      "build/eco3/source/tb/rx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/source/tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/eco3/source/tests/cases/top",
      "+test=doppler_low +ready_pct=10 +seed=2 +cases=build/eco3/source/tests/cases/top",
      "+test=doppler_high +ready_pct=50 +seed=3 +cases=build/eco3/source/tests/cases/top",
      "+test=pullin +cases=build/eco3/source/tests/cases/top",
      "+test=range_low +ready_pct=70 +seed=11 +cases=build/eco3/source/tests/cases/top",
      "+test=range_high +ready_pct=70 +seed=12 +cases=build/eco3/source/tests/cases/top",
      "+test=noise +ready_pct=30 +seed=5 +cases=build/eco3/source/tests/cases/top",
      "+test=fullscale +ready_pct=20 +seed=6 +cases=build/eco3/source/tests/cases/top",
      "+test=reset_ring +ready_pct=40 +seed=7 +cases=build/eco3/source/tests/cases/top",
      "+test=reset_core +cases=build/eco3/source/tests/cases/top",
      "+test=overrun +ready_pct=5 +seed=9 +cases=build/eco3/source/tests/cases/top",
      "+test=config +ready_pct=50 +seed=10 +cases=build/eco3/source/tests/cases/top"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/source/model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "rx_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco3.mk",
    "sdc": [
      "constraints/rx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
