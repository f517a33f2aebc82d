# ======================================================================
# global_place.tcl
# Lane scan stitch and reports after placement
# ======================================================================

set lane_flow_dir [file dirname [info script]]

source $lane_flow_dir/scan_stitch.tcl
source $lane_flow_dir/../common/checks.tcl
source $lane_flow_dir/../common/timing.tcl

estimate_parasitics -placement
timing_report_clocks $::env(LEVEL_BUILD)/reports/place_global_timing.rpt
check_write_setup    $::env(LEVEL_BUILD)/reports/check_setup.rpt
check_write_macros   $::env(LEVEL_BUILD)/reports/macros.rpt
