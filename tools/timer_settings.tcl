# ======================================================================
# timer_settings.tcl
# Timer settings of the layout tool for flat checks
# ======================================================================

# The layout tool's timer slows a gate whose inputs carry one signal and
# can switch together. The sign-off timer times each input alone, and
# the flat check must read the partitions' own paths as sign-off does.
# Inside a lane the penalty only appears in flat timing, where the top's
# derated clock tree widens the arrival windows, and it took 69 ps off
# the worst flat setup slack, on a correlator adder inside a lane.
set_joint_inputs 0
