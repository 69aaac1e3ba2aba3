{
  "top": "nx_tile",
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
    "rtl/nx_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nx_tile_tb",
    "files": [
      "model/nx_tile_model.sv",
      "tb/nx_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=all +seed=1",
      "+test=all +seed=2 +gaps=25",
      "+test=random +seed=3 +cycles=30000",
      "+test=random +seed=4 +gaps=40 +cycles=30000 +ring_ns=3.3",
      "+test=pipeline +seed=5",
      "+test=errors +seed=6 +ring_ns=1.7",
      "+test=ring +seed=7 +ring_ns=2.9",
      "+test=resets +seed=8",
      "+test=resets +seed=9 +ring_ns=5.3 +gaps=20",
      "+test=all +seed=10 +gaps=10 +ring_ns=13.7",
      "+test=resets +seed=11 +verilator+rand+reset+2",
      "+test=workload +seed=12 +cycles=20000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nx_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nx_tile/config.mk",
    "sdc": [
      "constraints/nx_tile_func.sdc"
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
