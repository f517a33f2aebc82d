# ======================================================================
# floorplan.tcl
# Lane outline from the scan netlist
# ======================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# ----------------------------------------------------------------------
# Core size at the lane utilization
# ----------------------------------------------------------------------

# Flops are counted as their scan twins, since the swap follows the
# floorplan and the outline must hold the scan netlist. Height over
# width is held at 84 to 74.
set cell_area   [scan_netlist_area_um2]
set core_area   [expr { $cell_area / $::env(LANE_UTILIZATION) }]
set aspect      [expr { double($::env(LANE_SHAPE_HEIGHT)) / $::env(LANE_SHAPE_WIDTH) }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set site_width  [expr { double([$site getWidth]) / $dbu }]
set row_height  [expr { double([$site getHeight]) / $dbu }]

set core_width  [expr { ceil(sqrt($core_area / $aspect) / $site_width) * $site_width }]
set core_height [expr { ceil($core_area / $core_width / $row_height) * $row_height }]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set margin      $::env(LANE_MARGIN)

# A later release keeps the outline of the lane that the chip already
# holds, whatever its own cell area would give.
if { [info exists ::env(LANE_DIE_WIDTH)] } {
  set core_width  [expr { $::env(LANE_DIE_WIDTH) - 2 * $margin }]
  set core_height [expr { $::env(LANE_DIE_HEIGHT) - 2 * $margin }]
}

set die_width   [expr { $core_width + 2 * $margin }]
set die_height  [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set report [open $::env(LEVEL_BUILD)/reports/outline.rpt w]
puts $report [format "%-22s %10.1f um2" "scan cell area" $cell_area]
puts $report [format "%-22s %10.2f" "utilization" $::env(LANE_UTILIZATION)]
puts $report [format "%-22s %10.1f um2" "core area" [expr { $core_width * $core_height }]]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
close $report
