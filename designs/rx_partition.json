{
  "top": "rx_partition",
  "files": [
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
    "rtl/rx_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rx_partition_tb",
    "files": [
      "tb/rx_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=ratio_low",
      "+test=ratio_high",
      "+test=config_change",
      "+test=reset_traffic",
      "+test=tones",
      "+test=random_data",
      "+test=power_range",
      "+test=reset_points",
      "+test=reset_random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/partition.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/settings.tcl",
    "sdc": [
      "constraints/rx_partition.func.sdc"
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
