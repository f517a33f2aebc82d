# ======================================================================
# place.tcl
# Divider clock gates beside the clock pin
# ======================================================================

# The divider's gates are the ones whose test enable is scan_mode. They
# go in the top row on either side of clk_core, so that the divided
# trees start where the core tree enters the lane.

set block      [ord::get_db_block]
set clock_pin  [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box    [$clock_pin getBBox]
set pin_x      [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]

set mode_net   [[$block findBTerm scan_mode] getNet]
set gates      {}
foreach iterm [$mode_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL" \
       && [[$iterm getMTerm] getName] eq "SE" } {
    lappend gates $inst
  }
}
if { [llength $gates] != 2 } {
  utl::error FLW 9301 "Expected two divider clock gates on scan_mode, found [llength $gates]."
}

# ----------------------------------------------------------------------
# Top row sites
# ----------------------------------------------------------------------

set top_row "NULL"
foreach row [$block getRows] {
  if { $top_row eq "NULL" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1] } {
    set top_row $row
  }
}
set row_y      [lindex [$top_row getOrigin] 1]
set row_x0     [lindex [$top_row getOrigin] 0]
set site_width [[$top_row getSite] getWidth]

proc place_overlaps { block x_low x_high y } {
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x_high && [$box xMax] > $x_low } {
      return 1
    }
  }
  return 0
}

# West gate ends at the pin, east gate starts there; each slides
# outward past any tap cell in the row.
set direction -1
foreach gate $gates {
  set width [[$gate getMaster] getWidth]
  set x     [expr { $row_x0 + (($pin_x - $row_x0) / $site_width) * $site_width }]
  if { $direction < 0 } {
    set x [expr { $x - $width }]
  }
  while { [place_overlaps $block $x [expr { $x + $width }] $row_y] } {
    incr x [expr { $direction * $site_width }]
  }
  $gate setOrient [$top_row getOrient]
  $gate setLocation $x $row_y
  $gate setPlacementStatus FIRM
  utl::info FLW 9302 "Placed [$gate getName] at [expr { double($x) / [$block getDbUnitsPerMicron] }] um."
  set direction 1
}
