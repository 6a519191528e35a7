{
  "top": "cdf_top",
  "files": [
    "rtl/cdf_sync.sv",
    "rtl/cdf_reset_sync.sv",
    "rtl/cdf_clock_gate.sv",
    "rtl/cdf_clock_mux.sv",
    "rtl/cdf_rx_lane.sv",
    "rtl/cdf_elastic_buffer.sv",
    "rtl/cdf_deskew.sv",
    "rtl/cdf_rx_unpack.sv",
    "rtl/cdf_tx_gather.sv",
    "rtl/cdf_tx_fifo.sv",
    "rtl/cdf_tx_pack.sv",
    "rtl/cdf_tx_lane.sv",
    "rtl/cdf_port_regs.sv",
    "rtl/cdf_port.sv",
    "rtl/cdf_table_ram.sv",
    "rtl/cdf_merge_ram.sv",
    "rtl/cdf_lookup.sv",
    "rtl/cdf_source_queue.sv",
    "rtl/cdf_allocator.sv",
    "rtl/cdf_crossbar.sv",
    "rtl/cdf_merge_buffer.sv",
    "rtl/cdf_sequencer.sv",
    "rtl/cdf_reg_bridge.sv",
    "rtl/cdf_monitor.sv",
    "rtl/cdf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8317,
      "target_ns": 0.8317
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "p0_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p0_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p1_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p1_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p2_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p2_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p3_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p3_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p4_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p4_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p5_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p5_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p6_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p6_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p7_rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p7_rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p4_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p5_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p6_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p7_tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdf_top_tb",
    "files": [
      "model/cdf_model_pkg.sv",
      "tb/cdf_tb_pkg.sv",
      "tb/cdf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=skew +skew=16 +late_lane=0 +ppm=100",
      "+test=skew +skew=16 +late_lane=1 +ppm=-100",
      "+test=tower,tx_reset_towers",
      "+test=review",
      "+test=errors",
      "+test=registers",
      "+test=reset_link",
      "+test=reset_core",
      "+test=counters",
      "+test=decisions"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdf_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "cdf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdf_top/config.mk",
    "sdc": [
      "constraints/cdf_top/func.sdc"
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