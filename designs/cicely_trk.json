{
  "top": "cicely_trk",
  "files": [
    "rtl/common/trk_pkg.sv",
    "rtl/common/clock_divider.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/command_handshake.sv",
    "rtl/common/core_reset_crossing.sv",
    "rtl/common/ring_port.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/status_snapshot.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/carrier_mixer.sv",
    "rtl/lane/carrier_nco.sv",
    "rtl/lane/channel_control.sv",
    "rtl/lane/chip_history.sv",
    "rtl/lane/code_nco.sv",
    "rtl/lane/correlator.sv",
    "rtl/lane/dump_readout.sv",
    "rtl/lane/lane_ports.sv",
    "rtl/lane/lane_ring_node.sv",
    "rtl/lane/loop_engine.sv",
    "rtl/lane/pcode_gen.sv",
    "rtl/lane/trk_lane.sv",
    "rtl/top/bias_engine.sv",
    "rtl/top/bias_sender.sv",
    "rtl/top/cicely_trk.sv",
    "rtl/top/divider_check.sv",
    "rtl/top/dump_buffer.sv",
    "rtl/top/dump_collector.sv",
    "rtl/top/epoch_fanout.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/sample_fanout.sv",
    "rtl/top/stream_out.sv",
    "rtl/top/top_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cicely_trk_tb",
    "files": [
      "model/trk_model_pkg.sv",
      "tb/trk_bench_pkg.sv",
      "tb/trk_bench_if.sv",
      "tb/ring_host.sv",
      "tb/stream_monitor.sv",
      "tb/trk_bench_tests.sv",
      "tb/cicely_trk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dividers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=bias",
      "+test=handover"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "trk_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cicely_trk/config.mk",
    "sdc": [
      "constraints/cicely_trk.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
