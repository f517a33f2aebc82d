# ======================================================================
# cicely_trk_eco2.toml
# Sign-off configuration of the release 1.1.1 ECO top
# ======================================================================

include  = ["signoff/cicely_trk.limits.toml", "signoff/cicely_trk.common.toml",
            "signoff/cicely_trk.timeout.toml"]
design   = "designs/cicely_trk_eco2.json"

[files]
synth = "build/eco2/synth.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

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
