# ======================================================================
# pins.tcl
# Evenly spaced pins along one die edge
# ======================================================================

proc pins_bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

proc pins_base_name { name } {
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

# Ports whose names without the bit index are in bases, in that order
# and by bit within each bus.
proc pins_ordered { bases } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend ports [$bterm getName]
    }
  }
  set ordered {}
  foreach base $bases {
    set matches {}
    foreach name $ports {
      if { [pins_base_name $name] eq $base } {
        lappend matches [list [pins_bit_index $name] $name]
      }
    }
    if { [llength $matches] == 0 } {
      utl::error FLW 9601 "Pin group entry $base matches no port."
    }
    foreach entry [lsort -integer -index 0 $matches] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Places names from low to high coordinate between from and to (um) on
# one edge, on the layer's 48 nm track grid.
proc pins_along_edge { edge layer names from to } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr { ($to - $from) / [llength $names] }]
  set slot  0
  foreach name $names {
    set along [expr { $from + ($slot + 0.5) * $step }]
    set along [expr { round(($along - 0.012) / 0.048) * 0.048 + 0.012 }]
    switch -- $edge {
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
      east  { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
      west  { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr slot
  }
}

proc pins_check_all_placed { } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      utl::error FLW 9602 "Port [$bterm getName] has no place on any edge."
    }
  }
}
