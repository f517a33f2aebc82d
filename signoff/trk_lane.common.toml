# ======================================================================
# trk_lane.common.toml
# Lane sign-off settings shared by all releases
# ======================================================================

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trk_lane.shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================
# Set by the team from the top's channel routing, as derived in the
# functional constraints

[[timing.port]]
name       = "sample_*"
input_ns   = [0.0, 0.45]

[[timing.port]]
name       = "core_reset"
input_ns   = [0.0, 0.45]

[[timing.port]]
name       = "div_clear"
input_ns   = [0.0, 0.45]

[[timing.port]]
name       = "epoch"
input_ns   = [0.0, 0.45]

[[timing.port]]
name       = "bias_*"
input_ns   = [0.0, 0.45]

[[timing.port]]
name       = "report_*"
output_ns  = [0.0, 0.45]

[[timing.port]]
name       = "div_phase*"
output_ns  = [0.0, 0.45]

[[timing.port]]
name       = "ring_*"
input_ns   = [0.0, 5.0]
output_ns  = [0.0, 5.0]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_ns   = [0.0, 5.0]
output_ns  = [0.0, 5.0]

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_ns   = [0.0, 0.4]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_ns  = [0.0, 0.7]

[[timing.port]]
name       = "*"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ======================================================================
# Macros
# ======================================================================
# The lane holds no SRAM, but its bench runs inside the top, whose dump
# buffers and bias tables need the macro's model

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
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_ring_node.*.request", "u_lane_ring_node.*.acknowledge", "u_lane_ring_node.u_core_reset_crossing.reset_flag", "u_lane_ring_node.u_core_reset_crossing.u_sync_core_reset.stable", "u_lane_ports.ring_reset"]
reason = "handshake levels and reset flags between clk_ring and clk_core each pass a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_ring_node.sat_config", "u_lane_ring_node.lane_config", "u_lane_ring_node.command_bits_ring", "u_lane_ring_node.command_sat_ring"]
reason = "configuration and command words stay stable from before the CTRL write until the core takes the command on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_ring_node.u_status_snapshot.snapshot"]
reason = "status words are held while the snapshot handshake copies them into the ring domain"

[[crossing]]
scheme = "static"
from   = ["lane_index"]
reason = "tied to the lane's number at the top"

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload"
