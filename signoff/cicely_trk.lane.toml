# ======================================================================
# cicely_trk.lane.toml
# Hardened lane of releases 1.0 to 1.1.1
# ======================================================================

# The lane's own run is written to build/signoff_lane by make signoff.
[[macro]]
name   = "trk_lane"
lef    = "build/trk_lane/abstract/trk_lane.lef"
gds    = "build/trk_lane/final.gds"
lib    = { slow = "build/trk_lane/abstract/trk_lane_slow.lib", typical = "build/trk_lane/abstract/trk_lane_typical.lib", fast = "build/trk_lane/abstract/trk_lane_fast.lib" }
report = "build/signoff_lane/report.json"
