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
