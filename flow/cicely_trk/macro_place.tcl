# ======================================================================
# macro_place.tcl
# Lanes in two rows and SRAMs in the east strip
# ======================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block    [ord::get_db_block]
set geometry [top_geometry]
dict with geometry {}

proc macro_by_pattern { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 9502 "Pattern $pattern names [llength $found] macros, not one."
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# Lanes 0 to 3 form the south row and 4 to 7 the north row, west to
# east. The north row is mirrored, so every lane's pin edge faces the
# central channel.
for { set k 0 } { $k < 8 } { incr k } {
  set lane   [macro_by_pattern $block u_lane$k]
  set column [expr { $k % 4 }]
  set x      [expr { $west_margin + $column * ($lane_width + $channel) }]
  if { $k < 4 } {
    set y      $south_margin
    set orient R0
  } else {
    set y      [expr { $south_margin + $lane_height + $center_channel }]
    set orient MX
  }
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient
  $lane setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# Stacked against the east margin with their pins (west edge) facing the
# collector and the bias engine. The dump buffers sit beside the central
# channel, where the report links arrive.
set sram_order {
  *u_bias_table*
  *u_dump_buffer_a*
  *u_dump_buffer_b*
  *u_bias_accumulator*
}
set first  [macro_by_pattern $block [lindex $sram_order 0]]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr { double([[$first getMaster] getWidth]) / $dbu }]
set height [expr { double([[$first getMaster] getHeight]) / $dbu }]
set gap    $::env(SRAM_GAP)
set stack  [expr { 4 * $height + 3 * $gap }]
set x      [expr { $die_width - $west_margin - $width }]
set y      [expr { ($die_height - $stack) / 2 }]

foreach pattern $sram_order {
  set sram [macro_by_pattern $block $pattern]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
  $sram setPlacementStatus FIRM
  set y [expr { $y + $height + $gap }]
}
