# ======================================================================
# checks.tcl
# Constraint, macro and supply reports for CI
# ======================================================================

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

proc check_write_setup { file_name } {
  set stream [open $file_name w]
  puts $stream "check_setup on $::env(DESIGN_NAME)"
  close $stream
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
    >> $file_name
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# A macro is legal when it is fixed, inside the core, on the placement
# grid, in a plain or mirrored orientation, and apart from every other.
proc check_write_macros { file_name } {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set stream [open $file_name w]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  puts $stream "macros [llength $macros]"

  foreach inst $macros {
    set box      [$inst getBBox]
    set problems {}
    if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      lappend problems "not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "outside the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      lappend problems "off the manufacturing grid"
    }
    if { [$inst getOrient] ni {R0 MX MY R180} } {
      lappend problems "orientation [$inst getOrient]"
    }
    foreach other $macros {
      if { $other eq $inst } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend problems "overlaps [$other getName]"
      }
    }
    set state [expr { [llength $problems] ? "illegal macro" : "legal macro" }]
    puts $stream [format "%-16s %-24s %-5s %s %s" $state [$inst getName] [$inst getOrient] \
                    [$inst getLocation] [join $problems ", "]]
  }
  close $stream
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

proc check_write_supplies { file_name } {
  set block  [ord::get_db_block]
  set stream [open $file_name w]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    if { [catch { check_power_grid -net [$net getName] } message] } {
      puts $stream "unconnected supply [$net getName] $message"
    } else {
      puts $stream "connected supply [$net getName]"
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        puts $stream "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  close $stream
}
