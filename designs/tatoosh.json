{
  "top": "tatoosh",
  "files": [
    "rtl/tatoosh_pkg.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_buf.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_div.sv",
    "rtl/clk_mux2.sv",
    "rtl/strobe_reg.sv",
    "rtl/clk_ctrl.sv",
    "rtl/sram_256x128.sv",
    "rtl/buffer_bank.sv",
    "rtl/buffer_cluster.sv",
    "rtl/cpl_buffer.sv",
    "rtl/cpl_land.sv",
    "rtl/fab_rx_gearbox.sv",
    "rtl/fab_tx_gearbox.sv",
    "rtl/read_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ring_hub.sv",
    "rtl/cpl_egress.sv",
    "rtl/bank_pipeline.sv",
    "rtl/bank_queue.sv",
    "rtl/tag_alloc.sv",
    "rtl/regfile_64x64.sv",
    "rtl/tag_table.sv",
    "rtl/cpl_resolve.sv",
    "rtl/credit_unit.sv",
    "rtl/req_ingress.sv",
    "rtl/ring_node.sv",
    "rtl/status_counter.sv",
    "rtl/tatoosh_port.sv",
    "rtl/port_slice.sv",
    "rtl/tx_link_queue.sv",
    "rtl/tatoosh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tatoosh_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/tb_common_pkg.sv",
      "tb/ref_model.sv",
      "tb/scoreboard.sv",
      "tb/tl_agent.sv",
      "tb/fabric_completer.sv",
      "tb/ring_agent.sv",
      "tb/tatoosh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=forwarding",
      "+test=epoch",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=credits",
      "+test=errors",
      "+test=reset_credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "tatoosh_port",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tatoosh.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
