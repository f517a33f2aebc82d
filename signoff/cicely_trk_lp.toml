# ======================================================================
# cicely_trk_lp.toml
# Sign-off configuration of the release 1.2 top
# ======================================================================

include  = ["signoff/cicely_trk_lp.limits.toml", "signoff/cicely_trk.common.toml",
            "signoff/cicely_trk.timeout.toml"]
design   = "designs/cicely_trk_lp.json"

[files]
synth = "build/lp/cicely_trk/synth.v"
def   = "build/lp/cicely_trk/final.def"
gds   = "build/lp/cicely_trk/final.gds"

# ======================================================================
# Frozen floorplan
# ======================================================================
# The top is laid out anew in release 1.1.1's floorplan: ports, pin
# shapes, pin order and outline stay those of release 1.1.1's top (E11)
# as make rebuilds it.

[frozen]
start  = "build/eco2/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the clock gates change the clock tree of the top and of every lane, which an ECO can't rebuild, so the top is placed and routed again inside the same outline and pins"

# ======================================================================
# Hardened lane
# ======================================================================
# The release 1.2 lane's own run is written to build/signoff_lane_lp by
# make signoff, and its power is counted for each instance.

[[macro]]
name   = "trk_lane"
lef    = "build/lp/trk_lane/abstract/trk_lane.lef"
gds    = "build/lp/trk_lane/final.gds"
lib    = { slow = "build/lp/trk_lane/abstract/trk_lane_slow.lib", typical = "build/lp/trk_lane/abstract/trk_lane_typical.lib", fast = "build/lp/trk_lane/abstract/trk_lane_fast.lib" }
report = "build/signoff_lane_lp/report.json"

# ======================================================================
# Clock gate cases
# ======================================================================
# The directed cases of the gates run beside the bench in the mutant and
# coverage checks.

[[extra_bench]]
top       = "cicely_trk_gating_tb"
files     = ["build/lp/source/model/trk_model_pkg.sv",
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

# ======================================================================
# Short ring reset case
# ======================================================================
# A ring reset of one to three clk_ring cycles while an answer passes
# lane 3 and the top's return path, beside the bench in the mutant and
# coverage checks.

[[extra_bench]]
top       = "cicely_trk_ring_reset_tb"
files     = ["build/lp/source/model/trk_model_pkg.sv",
             "build/lp/source/tb/trk_bench_pkg.sv",
             "build/lp/source/tb/trk_bench_if.sv",
             "build/lp/source/tb/ring_host.sv",
             "build/lp/source/tb/stream_monitor.sv",
             "build/lp/source/tb/trk_bench_tests.sv",
             "tests/ring_reset/ring_reset_tests.sv",
             "tests/ring_reset/cicely_trk_ring_reset_tb.sv"]
plusargs  = ["+case=ring_reset_pulse"]
timescale = "1ns/1ps"
