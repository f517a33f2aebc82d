# ======================================================================
# handoff_sdc.tcl
# Constraints of one level and mode as signed off
# ======================================================================

set level   $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)

# ======================================================================
# Design
# ======================================================================
# All corners are loaded at once. The port budgets then count from the
# register nearest the mean clock arrival at every corner, so that one
# written file serves each of them. Macros are read as blocks, so that
# their pins stay out of the mean, as they do at sign-off.

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/${level}_$corner.spef
}

# ======================================================================
# Constraints
# ======================================================================

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "constraints of $level in $::env(HANDOFF_MODE): $::env(HANDOFF_OUT)"
