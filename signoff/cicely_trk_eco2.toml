# ======================================================================
# cicely_trk_eco2.toml
# Sign-off configuration of the release 1.1.1 ECO top
# ======================================================================

include  = ["signoff/cicely_trk.limits.toml", "signoff/cicely_trk.common.toml",
            "signoff/cicely_trk.lane.toml",
            "signoff/cicely_trk.timeout.toml"]
design   = "designs/cicely_trk_eco2.json"

[files]
synth = "build/eco2/synth.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

# ======================================================================
# Frozen start
# ======================================================================
# The start is release 1.1's routed top (E10) as make rebuilds it. The
# chip's floorplan stays: ports, pin shapes, pin order and outline, and
# every start cell keeps its place except those that the edit removes,
# six gates of release 1.1's ECO and two repair buffers on the replaced
# cones of the fill age, the epoch wait and the report window.

[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["eco_15434", "eco_15436", "eco_15437", "eco_15438", "eco_15716", "eco_15720",
          "rebuffer7076", "rebuffer7090"]
reason = "the corrected fill age replaces the fan-in of four collector endpoints, so their old gates and the repair buffers on them are removed"

# ======================================================================
# ECO targets
# ======================================================================
# From the plan of the change (scripts/eco_plan.py on E10's netlist and
# the new synthesized netlist): 14 gates to create, 29 start gates
# reused, no register added or removed, 4 endpoints of the collector to
# reconnect (fill_age[0], fill_age[1], epoch_waiting and window_open).
# Repair is allowed up to 40 buffers and 20 resized cells on the new
# paths, and up to 40 start gates and buffers may fall out of the old
# cones. Start cells are locked while the new ones are legalized, so no
# start cell may move. The router may touch neighbours of the changed
# nets, up to three nets for each changed one, of about 120 changed nets.

[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500
