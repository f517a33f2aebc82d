# ======================================================================
# scan_stitch.tcl
# Lane chains stitched by placement
# ======================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set chains [scan_stitch_level $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_RING) 0 4.0]
scan_write_report $::env(LEVEL_BUILD)/reports/scan_chains.rpt $chains

# ----------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------

scan_buffer_tree BUFx4_ASAP7_75t_R $::env(SCAN_ENABLE_FANOUT) 4.0

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

scan_buffer_ports BUFx2_ASAP7_75t_R
global_connect
