{
  "top": "trk_lane",
  "files": [
    "build/lp/source/rtl/common/trk_pkg.sv",
    "build/lp/source/rtl/common/clock_divider.sv",
    "build/lp/source/rtl/common/clock_gate.sv",
    "build/lp/source/rtl/common/command_handshake.sv",
    "build/lp/source/rtl/common/core_reset_crossing.sv",
    "build/lp/source/rtl/common/ring_port.sv",
    "build/lp/source/rtl/common/status_snapshot.sv",
    "build/lp/source/rtl/common/sync_2ff.sv",
    "build/lp/source/rtl/lane/carrier_mixer.sv",
    "build/lp/source/rtl/lane/carrier_nco.sv",
    "build/lp/source/rtl/lane/channel_control.sv",
    "build/lp/source/rtl/lane/chip_history.sv",
    "build/lp/source/rtl/lane/code_nco.sv",
    "build/lp/source/rtl/lane/correlator.sv",
    "build/lp/source/rtl/lane/dump_readout.sv",
    "build/lp/source/rtl/lane/lane_ports.sv",
    "build/lp/source/rtl/lane/lane_ring_node.sv",
    "build/lp/source/rtl/lane/loop_engine.sv",
    "build/lp/source/rtl/lane/pcode_gen.sv",
    "build/lp/source/rtl/lane/trk_lane.sv"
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
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    },
    {
      "port": "div_clear",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "cicely_trk_tb",
    "files": [
      "build/lp/source/rtl/common/sram_256x64.sv",
      "build/lp/source/rtl/top/bias_engine.sv",
      "build/lp/source/rtl/top/bias_sender.sv",
      "build/lp/source/rtl/top/cicely_trk.sv",
      "build/lp/source/rtl/top/divider_check.sv",
      "build/lp/source/rtl/top/dump_buffer.sv",
      "build/lp/source/rtl/top/dump_collector.sv",
      "build/lp/source/rtl/top/epoch_fanout.sv",
      "build/lp/source/rtl/top/reset_control.sv",
      "build/lp/source/rtl/top/sample_fanout.sv",
      "build/lp/source/rtl/top/stream_out.sv",
      "build/lp/source/rtl/top/top_ring_node.sv",
      "build/lp/source/model/trk_model_pkg.sv",
      "build/lp/source/tb/trk_bench_pkg.sv",
      "build/lp/source/tb/trk_bench_if.sv",
      "build/lp/source/tb/ring_host.sv",
      "build/lp/source/tb/stream_monitor.sv",
      "build/lp/source/tb/trk_bench_tests.sv",
      "build/lp/source/tb/cicely_trk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=dividers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=bias",
      "+test=handover",
      "+test=sample_pause",
      "+test=timeout_limit",
      "+test=timeout_stall",
      "+test=timeout_resets",
      "+test=timeout_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/source/model/trk_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/lp/source/tb/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trk_lane/config.mk",
    "sdc": [
      "constraints/trk_lane.func.sdc"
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
