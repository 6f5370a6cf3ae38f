{
  "top": "pme_engine",
  "files": [
    "rtl/pme_clock_gate.sv",
    "rtl/pme_table_ram.sv",
    "rtl/pme_tile_segment.sv",
    "rtl/pme_tile_config.sv",
    "rtl/pme_tile.sv",
    "rtl/pme_event_ram.sv",
    "rtl/pme_collector_queue.sv",
    "rtl/pme_collector_form.sv",
    "rtl/pme_collector_buffer.sv",
    "rtl/pme_collector.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_reset_handshake.sv",
    "rtl/pme_class_ram.sv",
    "rtl/pme_front_end.sv",
    "rtl/pme_spine.sv",
    "rtl/pme_ring_queue.sv",
    "rtl/pme_ring_station.sv",
    "rtl/pme_control.sv",
    "rtl/pme_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "pme_tb",
    "files": [
      "model/pme_model.sv",
      "tb/pme_tb_pkg.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=nulls",
      "+test=long",
      "+test=burst",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=control",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "pme_tile",
    "pme_collector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pme_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_text_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
