{
  "top": "afwd_top",
  "files": [
    "rtl/afwd_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pcs_rx_clk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_rx_clk_7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk_7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afwd_top_tb",
    "files": [
      "tb/common/afwd_ref_pkg.sv",
      "tb/common/afwd_peer.sv",
      "tb/top/afwd_host_source.sv",
      "tb/top/afwd_host_sink.sv",
      "tb/top/afwd_apb_master.sv",
      "tb/top/afwd_tx_watch.sv",
      "tb/top/afwd_top_tb.sv"
    ],
    "inc": [
      "tb/common",
      "tb/top"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=class_mix",
      "+test=ingress",
      "+test=single_class,transit_backlog",
      "+test=mixed,relay_share",
      "+test=weights",
      "+test=errors,link_down",
      "+test=full",
      "+test=wake",
      "+test=reset_core,apb_reset",
      "+test=reset_pcs",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/common/afwd_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "afwd_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/afwd_top.func.sdc"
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
