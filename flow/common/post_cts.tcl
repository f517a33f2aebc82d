# ======================================================================
# post_cts.tcl
# Constraints on the built tree, then repair
# ======================================================================

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Port budgets count from the mean register arrival once the tree is
# built, so the constraints are read again before the repair. The flow
# has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# A level may tighten a port budget for its own repair alone, in a
# procedure that its post-CTS script defines before sourcing this one.
if { [llength [info procs level_repair_budgets]] } {
  level_repair_budgets
}

estimate_parasitics -placement
clock_write_report $::env(LEVEL_BUILD)/reports/cts_clocks.rpt

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_report_clocks $::env(LEVEL_BUILD)/reports/cts_timing.rpt
clock_write_report $::env(LEVEL_BUILD)/reports/cts_clocks_repaired.rpt
