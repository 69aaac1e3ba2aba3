{
  "top": "nx_cluster",
  "files": [
    "rtl/nx_sync.sv",
    "rtl/nx_clock_gate.sv",
    "rtl/nx_cross_send.sv",
    "rtl/nx_cross_recv.sv",
    "rtl/nx_ring_frame.sv",
    "rtl/nx_regfile.sv",
    "rtl/nx_switch.sv",
    "rtl/nx_eval.sv",
    "rtl/nx_decode.sv",
    "rtl/nx_ring_node.sv",
    "rtl/nx_tile.sv",
    "rtl/nx_reset_sync.sv",
    "rtl/nx_sequencer.sv",
    "rtl/nx_sched_ram.sv",
    "rtl/nx_fetch.sv",
    "rtl/nx_ring_ctrl.sv",
    "rtl/nx_link_retime.sv",
    "rtl/nx_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "nx_cluster_tb",
    "files": [
      "model/nx_tile_model.sv",
      "model/nx_cluster_model.sv",
      "tb/nx_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3 +ring_ns=10.3",
      "+test=sweep +seed=4",
      "+test=review +seed=6",
      "+test=review +seed=7 +ring_ns=12.1",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nx_cluster_model.sv",
  "macros": [
    "fakeram_256x128",
    "nx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nx_cluster/config.mk",
    "sdc": [
      "constraints/nx_cluster_func.sdc"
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
