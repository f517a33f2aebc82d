# ======================================================================
# cicely_trk_eco.toml
# Sign-off configuration of the release 1.1 ECO top
# ======================================================================

include  = ["signoff/cicely_trk.limits.toml", "signoff/cicely_trk.common.toml",
            "signoff/cicely_trk.lane.toml",
            "signoff/cicely_trk.timeout.toml"]
design   = "designs/cicely_trk_eco.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ======================================================================
# Frozen start
# ======================================================================
# The start is release 1.0's routed top (T14) as make rebuilds it. The
# chip's floorplan stays: ports, pin shapes, pin order and outline. Start
# cells keep their places, except those that the ECO removes: the
# numbered gates of synthesis and the flow's repair and hold buffers on
# the replaced cones.

[frozen]
start  = "build/cicely_trk/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*_", "load_slew*", "rebuffer*", "hold*"]
reason = "the fill timeout replaces the fan-in of 186 endpoints, so their old gates and the flow's buffers on them are removed"

# ======================================================================
# ECO targets
# ======================================================================
# From the plan of the change (scripts/eco_plan.py on the two synthesized
# netlists): 1,143 gates and 139 registers to create, 419 gates and one
# register to remove, 185 endpoints to reconnect. Repair is allowed up to
# 400 buffers and 200 resized cells on the new paths. Start cells are
# locked while the new ones are legalized, and the router may touch
# neighbours of the changed nets, up to three nets for each changed one.

[[goal]]
figure = "cells_added"
max    = 1700

[[goal]]
figure = "cells_removed"
max    = 650

[[goal]]
figure = "cells_resized"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 10

[[goal]]
figure = "nets_rerouted"
max    = 7000
