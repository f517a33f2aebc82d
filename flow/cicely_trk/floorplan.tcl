# ======================================================================
# floorplan.tcl
# Top die from the lane outline
# ======================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
set width    [dict get $geometry die_width]
set height   [dict get $geometry die_height]
set inset    $::env(TOP_CORE_INSET)

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset \
                        [expr { $width - $inset }] [expr { $height - $inset }]]

set report [open $::env(LEVEL_BUILD)/reports/outline.rpt w]
foreach key {lane_width lane_height channel center_channel west_margin south_margin strip die_width die_height} {
  puts $report [format "%-16s %10.3f um" $key [dict get $geometry $key]]
}
close $report
