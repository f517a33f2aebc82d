# ======================================================================
# scan_swap.tcl
# Lane flops swapped for scan flops
# ======================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

scan_swap_flops scan_en

# A swapped flop is a new instance, and exceptions on the old one's pins
# are dropped with it. Reading the constraints again puts them back.
read_sdc $::env(LEVEL_SDC)
