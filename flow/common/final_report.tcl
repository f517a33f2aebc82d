# ======================================================================
# final_report.tcl
# Extracted timing and clocks at both corners
# ======================================================================

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# The flow's report reads the parasitics for one corner only, which
# leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

timing_report_clocks $::env(LEVEL_BUILD)/reports/final_timing.rpt
clock_write_report   $::env(LEVEL_BUILD)/reports/final_clocks.rpt
