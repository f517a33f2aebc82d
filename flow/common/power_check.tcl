# ======================================================================
# power_check.tcl
# Supply connection report after the grid
# ======================================================================

source [file join [file dirname [info script]] checks.tcl]

check_write_supplies $::env(LEVEL_BUILD)/reports/supplies.rpt
