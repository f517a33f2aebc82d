# ======================================================================
# trk_lane.toml
# Sign-off configuration of the tracking lane
# ======================================================================

include = ["signoff/trk_lane.limits.toml", "signoff/trk_lane.common.toml"]
design  = "designs/trk_lane.json"

[files]
synth = "build/trk_lane/synth.v"
def   = "build/trk_lane/final.def"
gds   = "build/trk_lane/final.gds"
