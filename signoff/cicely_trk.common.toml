# ======================================================================
# cicely_trk.common.toml
# Top sign-off settings shared by both releases
# ======================================================================

patience = 3

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cicely_trk.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cicely_trk.shift.sdc"]

# ======================================================================
# Port budgets beyond the specification's
# ======================================================================

[[timing.port]]
name       = "div_phase*"
modes      = ["func", "shift"]
output_ns  = [0.0, 0.425]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_ns   = [0.0, 4.0]
output_ns  = [0.0, 4.0]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_ns   = [0.0, 0.3]
output_ns  = [0.0, 0.3]

[[timing.port]]
name       = "sample_*"
modes      = ["shift"]
input_ns   = [0.0, 0.425]

[[timing.port]]
name       = "epoch_strobe"
modes      = ["shift"]
input_ns   = [0.0, 1.7]

[[timing.port]]
name       = "dump_*"
modes      = ["shift"]
input_ns   = [0.0, 1.7]
output_ns  = [0.0, 1.88]

[[timing.port]]
name       = "*"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement, after synthesis"

# ======================================================================
# Coverage
# ======================================================================

[[coverage.exclude]]
module = "divider_check"
text   = ["lane_phase_in[k] != top_count_late"]
reason = "a lane divider leaves the top's phase only through a fault in a divider or the clock tree, which no port of the block can cause"

[[coverage.exclude]]
module = "bias_engine"
text   = ["m_valid && m_address == r_report.address", "w_valid && w_address == r_report.address"]
reason = "satellite words reach the engine at least eight clk_half cycles apart and leave the read-modify-write in three, so an address is still in the pipeline only when reports have queued, which happens only during the clear sweep after a core reset, when no estimate is valid"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins, each taken by a sync_2ff in reset_control"

[[crossing]]
scheme = "synchroniser"
from     = ["u_top_ring_node.*.request*", "u_top_ring_node.*.acknowledge*", "u_reset_control.ring_reset*", "u_top_ring_node.u_core_reset_crossing.reset_flag", "u_top_ring_node.u_core_reset_crossing.u_sync_core_reset.stable"]
to       = ["*u_sync_*"]
gated_by = ["u_reset_control.core_reset"]
reason   = "handshake levels, the ring reset and the core-reset flags between clk_ring and clk_core each pass a sync_2ff, whose core-side stages clear with the core reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_top_ring_node.temp_bin*"]
gated_by = ["u_reset_control.core_reset*"]
reason   = "the temperature bin changes only between epochs and is synchronized into the bias engine, which clears it in core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_top_ring_node.*"]
to     = ["u_top_ring_node.table_*"]
reason = "table address, data and read result are held while the table handshake carries them across"

[[crossing]]
scheme = "qualified"
from   = ["u_top_ring_node.u_status_snapshot.*"]
to     = ["u_top_ring_node.u_status_snapshot.status_copy*"]
reason = "status words are held while the snapshot handshake copies them into the ring domain"

# ======================================================================
# Power
# ======================================================================
# Bumps on M9 at 50 um per rail, VDD and VSS offset by half a pitch. The
# arrays cover the die as laid out (424 x 212 um), which the lanes' scan
# netlist made larger than the first estimate of 385 x 192 um.

[power]
workload    = "test=workload"
sources.VDD = [
    ["M9",  25.0,  25.0], ["M9",  25.0,  75.0], ["M9",  25.0, 125.0], ["M9",  25.0, 175.0],
    ["M9",  75.0,  25.0], ["M9",  75.0,  75.0], ["M9",  75.0, 125.0], ["M9",  75.0, 175.0],
    ["M9", 125.0,  25.0], ["M9", 125.0,  75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0],
    ["M9", 175.0,  25.0], ["M9", 175.0,  75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0],
    ["M9", 225.0,  25.0], ["M9", 225.0,  75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0],
    ["M9", 275.0,  25.0], ["M9", 275.0,  75.0], ["M9", 275.0, 125.0], ["M9", 275.0, 175.0],
    ["M9", 325.0,  25.0], ["M9", 325.0,  75.0], ["M9", 325.0, 125.0], ["M9", 325.0, 175.0],
    ["M9", 375.0,  25.0], ["M9", 375.0,  75.0], ["M9", 375.0, 125.0], ["M9", 375.0, 175.0],
]
sources.VSS = [
    ["M9",  50.0,  50.0], ["M9",  50.0, 100.0], ["M9",  50.0, 150.0], ["M9",  50.0, 200.0],
    ["M9", 100.0,  50.0], ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 100.0, 200.0],
    ["M9", 150.0,  50.0], ["M9", 150.0, 100.0], ["M9", 150.0, 150.0], ["M9", 150.0, 200.0],
    ["M9", 200.0,  50.0], ["M9", 200.0, 100.0], ["M9", 200.0, 150.0], ["M9", 200.0, 200.0],
    ["M9", 250.0,  50.0], ["M9", 250.0, 100.0], ["M9", 250.0, 150.0], ["M9", 250.0, 200.0],
    ["M9", 300.0,  50.0], ["M9", 300.0, 100.0], ["M9", 300.0, 150.0], ["M9", 300.0, 200.0],
    ["M9", 350.0,  50.0], ["M9", 350.0, 100.0], ["M9", 350.0, 150.0], ["M9", 350.0, 200.0],
    ["M9", 400.0,  50.0], ["M9", 400.0, 100.0], ["M9", 400.0, 150.0], ["M9", 400.0, 200.0],
]
