# ======================================================================
# abstract.tcl
# Block LEF and one corner's timing view
# ======================================================================

# One session per corner, since a session with both corners loaded
# writes the slow clock-to-output into the fast view. The constraints
# are read without their driving cells, which would be counted into
# every arc of the view.

set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

set constraints [open $::env(ABSTRACT_SDC) r]
set text        [read $constraints]
close $constraints
set filtered    [open $::env(ABSTRACT_DIR)/view_$corner.sdc w]
foreach line [split $text "\n"] {
  if { ![string match {set_driving_cell*} [string trim $line]] } {
    puts $filtered $line
  }
}
close $filtered

# A routed block is timed on its built tree and extracted wires, so
# that the view carries its clock latency.
set routed [expr { [info exists ::env(ABSTRACT_RCX)] && $::env(ABSTRACT_RCX) ne "" }]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_DIR)/view_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  # The extraction reaches the timer only through a SPEF, and without it
  # the view's arcs held no wire delay (clk_core to report_valid 261 ps
  # against 397 ps on the extracted wires).
  extract_parasitics -ext_model_file $::env(ABSTRACT_RCX)
  write_spef $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$corner.spef
  read_spef $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(ABSTRACT_NAME)_$corner -cell_name $::env(ABSTRACT_NAME) \
  $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME).lef
}
