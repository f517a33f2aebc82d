# ======================================================================
# flat_timing_tight.sdc
# Functional constraints with 400 ps of setup uncertainty
# ======================================================================

source [file join [file dirname [info script]] .. .. constraints cicely_trk.func.sdc]

set_clock_uncertainty -setup 400.0 [get_clocks clk_core]
