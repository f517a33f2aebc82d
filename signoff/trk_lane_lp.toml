# ======================================================================
# trk_lane_lp.toml
# Sign-off configuration of the release 1.2 lane
# ======================================================================

include = ["signoff/trk_lane_lp.limits.toml", "signoff/trk_lane.common.toml"]
design  = "designs/trk_lane_lp.json"

[files]
synth = "build/lp/trk_lane/synth.v"
def   = "build/lp/trk_lane/final.def"
gds   = "build/lp/trk_lane/final.gds"

# ======================================================================
# Frozen floorplan
# ======================================================================
# Release 1.2 lays the lane out anew in release 1.1.1's floorplan, so the
# chip sees the same block: ports, pin shapes, pin order and outline stay
# those of the lane L6 as make rebuilds it.

[frozen]
start  = "build/trk_lane/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the clock gates change the lane's clock tree, so it is placed and routed again inside the same outline and pins"

# ======================================================================
# Clock gate cases
# ======================================================================
# The directed cases of the gates run beside the bench in the mutant and
# coverage checks, with the top around the lane as in the bench.

[[extra_bench]]
top       = "cicely_trk_gating_tb"
files     = ["build/lp/source/rtl/common/sram_256x64.sv",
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
             "tests/gating/gating_tests.sv",
             "tests/gating/cicely_trk_gating_tb.sv"]
plusargs  = ["+case=stop_one", "+case=bias_frames", "+case=all_lanes", "+case=table_read",
             "+case=first_report", "+case=epoch_phases", "+case=restart_doppler",
             "+case=test_enable"]
timescale = "1ns/1ps"
