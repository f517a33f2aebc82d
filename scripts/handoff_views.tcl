# ======================================================================
# handoff_views.tcl
# Timing view of one level and corner for the hand-off
# ======================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set dir    $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Level with the lanes' netlists and extracted wires. No LEF is read:
# with the cell LEFs loaded, the hierarchical link shows one lane
# instance of eight, and the other seven lanes get no parasitics.
read_verilog $dir/trk_lane/trk_lane.v
if { $level ne "trk_lane" } {
  read_verilog $dir/$level/$level.v
}
link_design -hier $level

read_spef $dir/$level/${level}_$corner.spef
set lanes [get_cells -quiet -filter "ref_name == trk_lane" *]
if { $level ne "trk_lane" && [llength $lanes] != 8 } {
  error "[llength $lanes] lane instances linked in $level, not 8"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $dir/trk_lane/trk_lane_$corner.spef
}

# Timer settings of the flat checks, so that the arcs are timed as
# sign-off times the paths behind them
source $::env(HANDOFF_SETTINGS)

# Func constraints as handed off, without their driving cells, which
# would be counted into every arc of the view. The constants on
# scan_en and scan_mode are left out as well, so that one view serves
# func and shift: the two pins get their own arcs, and the paths of
# both modes are in the view.
set constraints [open $dir/$level/$level.func.sdc r]
set text        [read $constraints]
close $constraints
set filtered    [open $dir/logs/${level}_view_$corner.sdc w]
foreach line [split $text "\n"] {
  if { [regexp {^set_case_analysis \S+ \[get_ports \{scan_(en|mode)\}\]$} $line] } {
    continue
  }
  if { ![string match {set_driving_cell *} $line] } {
    puts $filtered $line
  }
}
close $filtered
read_sdc $dir/logs/${level}_view_$corner.sdc
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name ${level}_$corner -cell_name $level $dir/$level/${level}_$corner.lib
puts "view of $level at $corner: [llength $lanes] lanes flat, $dir/$level/${level}_$corner.lib"
