# ======================================================================
# global_route.tcl
# Timing and clock reports on the global routes
# ======================================================================

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

estimate_parasitics -global_routing
timing_report_clocks $::env(LEVEL_BUILD)/reports/global_route_timing.rpt
clock_write_report   $::env(LEVEL_BUILD)/reports/global_route_clocks.rpt
