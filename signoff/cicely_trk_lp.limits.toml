# ======================================================================
# cicely_trk_lp.limits.toml
# Sign-off limits of the low-power top level
# ======================================================================

kind = "block"
kit = "asap7"
# Twice the estimated 12,000 instances of the top's own logic,
# since synthesis settings alone move the count by half
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.88235
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.76470
uncertainty_ns = [0.008, 0.113]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = "dump_*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.88]

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput of the workload run

[[goal]]
figure = "bench_core_cycles_per_sample"
max = 8.0

# Die outline from the lanes at 58% utilization, 2:1 (RTL freeze)

[[goal]]
figure = "die_area_um2"
min = 88240.0
max = 91840.0

# Power recovery release on the workload run (specification, section 18.8)

[[goal]]
figure = "power_mw"
max = 42.0
