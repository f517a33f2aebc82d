# ======================================================================
# handoff_spef.tcl
# Extracted parasitics of one level, one SPEF a corner
# ======================================================================

# The units come from the cell libraries, the wires from the final DEF.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit's LEF has no via resistance, so it is taken from the platform's
# wire values before extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction under the corner's name.
set corners $::env(HANDOFF_CORNERS)
set first   $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)_[lindex $corners 0].spef
write_spef $first
foreach corner [lrange $corners 1 end] {
  file copy -force $first $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)_$corner.spef
}
puts "parasitics of $::env(HANDOFF_LEVEL): [join $corners {, }] from $::env(HANDOFF_DEF)"
