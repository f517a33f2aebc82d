# ======================================================================
# place_timing.tcl
# Timing after the placement repair stage
# ======================================================================

source [file join [file dirname [info script]] timing.tcl]

estimate_parasitics -placement
timing_report_clocks $::env(LEVEL_BUILD)/reports/place_repair_timing.rpt
