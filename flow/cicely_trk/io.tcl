# ======================================================================
# io.tcl
# Top pins by interface and edge
# ======================================================================

source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}
set channel_y [expr { $south_margin + $lane_height + $center_channel / 2 }]

# ----------------------------------------------------------------------
# West: samples and epoch
# ----------------------------------------------------------------------

# Centred on the central channel, which carries the sample pipeline
set names [pins_ordered {sample_l1 sample_l2 sample_strobe epoch_strobe}]
set span  [expr { [llength $names] * 0.864 }]
pins_along_edge west M4 $names [expr { $channel_y - $span / 2 }] [expr { $channel_y + $span / 2 }]

# ----------------------------------------------------------------------
# East: dump stream
# ----------------------------------------------------------------------

set names [pins_ordered {dump_tdata dump_tvalid dump_tlast dump_tready}]
set span  [expr { [llength $names] * 0.864 }]
pins_along_edge east M4 $names [expr { $channel_y - $span / 2 }] [expr { $channel_y + $span / 2 }]

# ----------------------------------------------------------------------
# North: ring
# ----------------------------------------------------------------------

# The ring enters the top node in the strip and leaves from it, so its
# pins stand over the strip's west end.
set names [pins_ordered {clk_ring rst_ring_n ring_in_data ring_in_valid ring_out_data ring_out_valid}]
set strip_x [expr { $die_width - $west_margin - $strip }]
pins_along_edge north M5 $names $strip_x [expr { $strip_x + [llength $names] * 0.864 }]

# ----------------------------------------------------------------------
# South: core clock and reset at the corner, divider phase and scan
# ----------------------------------------------------------------------

set names [pins_ordered {clk_core rst_core_n}]
pins_along_edge south M5 $names 1.08 [expr { 1.08 + [llength $names] * 0.864 }]

# The top's own chains, scan control and divider phase sit near the
# corner. Each lane's chains come out under its column, so that a north
# lane's pass-through chain crosses only the south lane below it.
set names [pins_ordered {div_phase scan_en scan_mode}]
foreach chain {0 1 2} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set from  [expr { $west_margin + 4.0 }]
pins_along_edge south M5 $names $from [expr { $from + [llength $names] * 0.864 }]

for { set column 0 } { $column < 4 } { incr column } {
  set names {}
  foreach lane [list $column [expr { $column + 4 }]] {
    for { set chain [expr { 3 + 4 * $lane }] } { $chain < 7 + 4 * $lane } { incr chain } {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set center [expr { $west_margin + $column * ($lane_width + $channel) + $lane_width / 2 }]
  set span   [expr { [llength $names] * 0.864 }]
  pins_along_edge south M5 $names [expr { $center - $span / 2 }] [expr { $center + $span / 2 }]
}

pins_check_all_placed
