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
