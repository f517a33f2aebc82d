# ======================================================================
# cicely_trk.toml
# Sign-off configuration of the tracking array top
# ======================================================================

include  = ["signoff/cicely_trk.limits.toml", "signoff/cicely_trk.common.toml",
            "signoff/cicely_trk.lane.toml"]
design   = "designs/cicely_trk.json"

[files]
synth = "build/cicely_trk/synth.v"
def   = "build/cicely_trk/final.def"
gds   = "build/cicely_trk/final.gds"
