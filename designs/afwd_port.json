{
  "top": "afwd_port",
  "files": [
    "rtl/afwd_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "core_clk_aon",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pcs_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pcs_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcs_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afwd_port_tb",
    "files": [
      "tb/common/afwd_ref_pkg.sv",
      "tb/common/afwd_peer.sv",
      "tb/port/port_clock_region.sv",
      "tb/port/port_config_master.sv",
      "tb/port/port_control_watch.sv",
      "tb/port/port_crossbar.sv",
      "tb/port/port_sprayer.sv",
      "tb/port/port_transit.sv",
      "tb/port/port_tx_watch.sv",
      "tb/port/port_wake_meter.sv",
      "tb/port/port_start_watch.sv",
      "tb/port/afwd_port_tb.sv"
    ],
    "inc": [
      "tb/common",
      "tb/port"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wake",
      "+test=reset_core,short_reset",
      "+test=reset_rx,reset_rx_random",
      "+test=reset_tx",
      "+test=errors",
      "+test=relay,link_down",
      "+test=restart,pad_overrun",
      "+test=inject_pause",
      "+test=two_owners,full_rate",
      "+test=link_start",
      "+test=sync_frees"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/common/afwd_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/afwd_port.func.sdc"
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
