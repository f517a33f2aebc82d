# ======================================================================
# trk_lane_lp.limits.toml
# Sign-off limits of the low-power tracking lane
# ======================================================================

kind = "block"
kit = "asap7"
# Twice the estimated 24,000 instances a lane, since synthesis
# settings alone move the count by half
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Lane outline at 58% utilization (RTL freeze)

[[goal]]
figure = "die_area_um2"
min = 7780.0
max = 8100.0

# Power recovery release on the workload run (specification, section 18.8)

[[goal]]
figure = "power_mw"
max = 3.2
