# ======================================================================
# io.tcl
# Lane pins on the edge facing the channel
# ======================================================================

# Every signal pin is on the north edge, which faces the central channel
# in the south row (the north row is the same lane mirrored). Groups run
# west to east in the order of the top's routing, and clk_core takes
# the middle slot of the edge.

set pin_layer    M5
set pin_groups {
  {sample_l1 sample_l2 sample_strobe epoch}
  {report_data report_valid bias_data bias_valid}
  {clk_ring ring_reset ring_in_data ring_in_valid ring_out_data ring_out_valid}
  {core_reset div_clear div_phase lane_index}
  {scan_en scan_mode scan_in scan_out}
}
set group_gap    2

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]
set core         [$block getCoreArea]

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

proc io_bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

proc io_base_name { name } {
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend signal_ports [$bterm getName]
  }
}

set slots   {}
set placed  {clk_core}
foreach group $pin_groups {
  if { [llength $slots] > 0 } {
    lappend slots {*}[lrepeat $group_gap ""]
  }
  foreach base $group {
    set matches {}
    foreach name $signal_ports {
      if { [io_base_name $name] eq $base } {
        lappend matches $name
      }
    }
    if { [llength $matches] == 0 } {
      utl::error FLW 9201 "Pin group entry $base matches no port."
    }
    foreach name [lsort -command {apply {{a b} {expr {[io_bit_index $a] - [io_bit_index $b]}}}} $matches] {
      lappend slots $name
      lappend placed $name
    }
  }
}

foreach name $signal_ports {
  if { $name ni $placed } {
    utl::error FLW 9202 "Port $name belongs to no pin group."
  }
}

set middle [expr { [llength $slots] / 2 }]
set slots  [linsert $slots $middle clk_core]

# ----------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------

# Slots share the core's width, on the layer's track grid.
set track_pitch  0.048
set track_offset 0.012
set x_low        [expr { double([$core xMin]) / $dbu }]
set x_high       [expr { double([$core xMax]) / $dbu }]
set y_edge       [expr { double([$die yMax]) / $dbu }]
set step         [expr { ($x_high - $x_low) / [llength $slots] }]

set slot 0
foreach name $slots {
  if { $name ne "" } {
    set x [expr { $x_low + ($slot + 0.5) * $step }]
    set x [expr { round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset }]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y_edge] \
      -force_to_die_boundary
  }
  incr slot
}
