# ======================================================================
# geometry.tcl
# Die, channel and strip sizes from the lane
# ======================================================================

# Lanes stand in two rows of four, with channels between them and a
# strip on the east side for the top's own logic and the SRAMs. The die
# is held at 2:1. Whichever of width or height is short of that grows,
# by a wider strip or by a taller central channel up to its limit and
# then by the north and south margins.
proc top_geometry { } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set lane  "NULL"
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "trk_lane" } {
      set lane [$inst getMaster]
      break
    }
  }
  if { $lane eq "NULL" } {
    utl::error FLW 9501 "No trk_lane instance was found."
  }

  set lane_width   [expr { double([$lane getWidth]) / $dbu }]
  set lane_height  [expr { double([$lane getHeight]) / $dbu }]
  set channel      $::env(TOP_CHANNEL)
  set margin       $::env(TOP_MARGIN)
  set strip        $::env(TOP_STRIP)

  set width_least  [expr { $margin + 4 * $lane_width + 4 * $channel + $strip }]
  set height_least [expr { 2 * $margin + 2 * $lane_height + $channel }]
  if { $width_least >= 2 * $height_least } {
    set die_width  $width_least
    set die_height [expr { $die_width / 2 }]
  } else {
    set die_height $height_least
    set die_width  [expr { 2 * $die_height }]
    set strip      [expr { $die_width - $margin - 4 * $lane_width - 4 * $channel }]
  }

  # Snapped to the placement grid, so that lane origins land on sites
  set die_width  [expr { ceil($die_width / 0.054) * 0.054 }]
  set die_height [expr { ceil($die_height / 0.270) * 0.270 }]

  set center     [expr { min($::env(TOP_CHANNEL_LIMIT), $die_height - 2 * $margin - 2 * $lane_height) }]
  set south      [expr { ($die_height - 2 * $lane_height - $center) / 2 }]

  return [dict create \
    lane_width $lane_width lane_height $lane_height channel $channel \
    center_channel $center west_margin $margin south_margin $south \
    strip [expr { $die_width - $margin - 4 * $lane_width - 4 * $channel }] \
    die_width $die_width die_height $die_height]
}
