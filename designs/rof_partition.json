{
  "top": "rof_partition",
  "files": [
    "rtl/common/rof_clock_gate.sv",
    "rtl/common/rof_reset_sync.sv",
    "rtl/common/rof_sram_256x32.sv",
    "rtl/common/rof_sram_512x32.sv",
    "rtl/common/rof_sync.sv",
    "rtl/partition/rof_capture.sv",
    "rtl/partition/rof_derandomizer.sv",
    "rtl/partition/rof_error_counter.sv",
    "rtl/partition/rof_latency_buffer.sv",
    "rtl/partition/rof_packer.sv",
    "rtl/partition/rof_partition.sv",
    "rtl/partition/rof_partition_regs.sv",
    "rtl/partition/rof_read_sequencer.sv",
    "rtl/partition/rof_zero_suppress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "bc_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rof_partition_tb",
    "files": [
      "tb/rof_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parity +sram_flip=5A3C6",
      "+test=refill",
      "+test=tag",
      "+test=commands +seed=3",
      "+test=registers",
      "+test=resets +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rof_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rof_partition/config.mk",
    "sdc": [
      "constraints/rof_partition/rof_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
