{
  "top": "cdf_port",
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
    "rtl/cdf_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8317,
      "target_ns": 0.8317
    },
    {
      "port": "rx0_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rx1_clk",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdf_top_tb",
    "files": [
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
      "rtl/cdf_top.sv",
      "model/cdf_model_pkg.sv",
      "tb/cdf_tb_pkg.sv",
      "tb/cdf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=skew +skew=16 +late_lane=0 +ppm=100",
      "+test=skew +skew=16 +late_lane=1 +ppm=-100",
      "+test=review",
      "+test=errors",
      "+test=registers",
      "+test=reset_link",
      "+test=reset_core",
      "+test=counters",
      "+test=deskew_hold",
      "+test=reset_rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdf_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdf_port/config.mk",
    "sdc": [
      "constraints/cdf_port/func.sdc"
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