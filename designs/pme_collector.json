{
  "top": "pme_collector",
  "files": [
    "rtl/pme_clock_gate.sv",
    "rtl/pme_event_ram.sv",
    "rtl/pme_collector_queue.sv",
    "rtl/pme_collector_form.sv",
    "rtl/pme_collector_buffer.sv",
    "rtl/pme_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pme_tb",
    "files": [
      "rtl/pme_table_ram.sv",
      "rtl/pme_tile_segment.sv",
      "rtl/pme_tile_config.sv",
      "rtl/pme_tile.sv",
      "rtl/pme_sync.sv",
      "rtl/pme_reset_sync.sv",
      "rtl/pme_reset_handshake.sv",
      "rtl/pme_class_ram.sv",
      "rtl/pme_front_end.sv",
      "rtl/pme_spine.sv",
      "rtl/pme_ring_queue.sv",
      "rtl/pme_ring_station.sv",
      "rtl/pme_control.sv",
      "rtl/pme_engine.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeram7_64x256.sv",
      "model/pme_model.sv",
      "tb/pme_tb_pkg.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_collector",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pme_collector.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
