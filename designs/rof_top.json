{
  "top": "rof_top",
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
    "rtl/partition/rof_zero_suppress.sv",
    "rtl/top/rof_accept_fifo.sv",
    "rtl/top/rof_ahb_slave.sv",
    "rtl/top/rof_clock_reset_ctrl.sv",
    "rtl/top/rof_core_bridge.sv",
    "rtl/top/rof_crc32.sv",
    "rtl/top/rof_event_builder.sv",
    "rtl/top/rof_output_fifo.sv",
    "rtl/top/rof_top.sv",
    "rtl/top/rof_trigger.sv"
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
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rof_tb",
    "files": [
      "tb/rof_tb_pkg.sv",
      "tb/rof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_1mhz +seed=1",
      "+test=stop_restart +seed=2",
      "+test=resets +seed=3",
      "+test=ahb",
      "+test=model_cases",
      "+test=r1_r2_r4 +seed=4",
      "+test=r3_bursts",
      "+test=r5_refill",
      "+test=r6_core_stop",
      "+test=r7_stop_offsets",
      "+test=r8_r10_loss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rof_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rof_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rof_top/config.mk",
    "sdc": [
      "constraints/rof_top/rof_top.sdc"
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
