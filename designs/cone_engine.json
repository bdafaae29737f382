{
  "top": "cone_engine",
  "files": [
    "rtl/btag_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_64x28.sv",
    "rtl/engine/engine_pkg.sv",
    "rtl/engine/bank_xbar.sv",
    "rtl/engine/cone_engine.sv",
    "rtl/engine/cone_match.sv",
    "rtl/engine/engine_cfg.sv",
    "rtl/engine/engine_input.sv",
    "rtl/engine/jet_sum.sv",
    "rtl/engine/lane_dispatch.sv",
    "rtl/engine/lane_queue.sv",
    "rtl/engine/template_bank.sv",
    "rtl/engine/track_lane.sv",
    "rtl/engine/vertex_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btag_tb",
    "files": [
      "rtl/lib/bit_sync.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_64x256.sv",
      "rtl/top/bcast_pipe.sv",
      "rtl/top/btag_top.sv",
      "rtl/top/cfg_fanout.sv",
      "rtl/top/cluster_station.sv",
      "rtl/top/ctl_port.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/engine_port.sv",
      "rtl/top/event_store.sv",
      "rtl/top/score_collect.sv",
      "rtl/top/seed_queue.sv",
      "rtl/top/track_ingress.sv",
      "model/btag_model_pkg.sv",
      "tb/btag_port_checks.sv",
      "tb/btag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_engine_nw",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=banks +seed=2",
      "+test=backpressure +seed=3",
      "+test=short +seed=4",
      "+test=framing +seed=5",
      "+test=resets +seed=6",
      "+test=cluster +seed=7",
      "+test=config +seed=8",
      "+test=short +seed=9",
      "+test=bins +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btag_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cone_engine/config.mk",
    "sdc": [
      "constraints/cone_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
