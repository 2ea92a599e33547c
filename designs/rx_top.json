{
  "top": "rx_top",
  "files": [
    "rtl/rx_sync_2ff.sv",
    "rtl/rx_clock_gate.sv",
    "rtl/rx_sram_512x64.sv",
    "rtl/rx_sram_256x64.sv",
    "rtl/rx_sample_buffer.sv",
    "rtl/rx_farrow.sv",
    "rtl/rx_chirp_gen.sv",
    "rtl/rx_twiddle.sv",
    "rtl/rx_butterfly.sv",
    "rtl/rx_fft_ctrl.sv",
    "rtl/rx_power.sv",
    "rtl/rx_pass_ctrl.sv",
    "rtl/rx_partition.sv",
    "rtl/rx_sram_512x32.sv",
    "rtl/rx_sram_512x32_2p.sv",
    "rtl/rx_reset_sync.sv",
    "rtl/rx_ring.sv",
    "rtl/rx_ring_cdc.sv",
    "rtl/rx_regs.sv",
    "rtl/rx_seq.sv",
    "rtl/rx_combiner.sv",
    "rtl/rx_pick.sv",
    "rtl/rx_profile.sv",
    "rtl/rx_doppler_loop.sv",
    "rtl/rx_result.sv",
    "rtl/rx_top.sv"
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
      "tb/rx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=doppler_low +ready_pct=10 +seed=2",
      "+test=doppler_high +ready_pct=50 +seed=3",
      "+test=pullin",
      "+test=range_low +ready_pct=70 +seed=11",
      "+test=range_high +ready_pct=70 +seed=12",
      "+test=noise +ready_pct=30 +seed=5",
      "+test=fullscale +ready_pct=20 +seed=6",
      "+test=reset_ring +ready_pct=40 +seed=7",
      "+test=reset_core",
      "+test=overrun +ready_pct=5 +seed=9",
      "+test=config +ready_pct=50 +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "rx_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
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
