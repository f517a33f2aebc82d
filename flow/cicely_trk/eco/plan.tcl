# ======================================================================
# plan.tcl
# Edit plan applied to the routed database
# ======================================================================

# ----------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------

# The plan names registers as the netlist does, and the database keeps
# their bus brackets escaped.
proc eco_inst { name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  utl::error FLW 9801 "The plan names $name, which the database lacks."
}

proc eco_is_repeater { inst } {
  return [regexp {^(BUF|HB[0-9]*)x} [[$inst getMaster] getName]]
}

proc eco_is_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
                 && ![regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]
                 && ![$inst isDoNotTouch] }]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_connect { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# Input port behind its buffers
proc eco_port_net { bit } {
  set bterm [[ord::get_db_block] findBTerm $bit]
  if { $bterm eq "NULL" } {
    utl::error FLW 9802 "The plan names port $bit, which the database lacks."
  }
  set net [$bterm getNet]
  while { 1 } {
    set loads [eco_loads $net]
    if { [llength $loads] != 1 || ![eco_is_repeater [[lindex $loads 0] getInst]] } {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc eco_pin_net { name pin } {
  set inst  [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 9803 "[$inst getName] has no pin $pin."
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "$::env(ECO_NAME_PREFIX)_open_[incr ::eco_open_count]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

proc eco_read_plan { file_name } {
  set plan [dict create cell {} net {} pin {} endpoint {} remove {}]
  set stream [open $file_name r]
  while { [gets $stream line] >= 0 } {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set fields [split $line "\t"]
    dict lappend plan [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $plan
}

# ----------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------

# New flops take the scan twin that the swap gives every other top flop,
# apart from synchronizer first stages, which stay plain.
proc eco_create_cells { plan } {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set created {}
  foreach entry [dict get $plan cell] {
    lassign $entry role name master_name clock
    set inst_name [string map {[ \\[ ] \\]} $name]
    if { $role eq "register" && [scan_is_plain_flop $master_name]
         && ![scan_is_sync_first_stage $inst_name] } {
      set master_name [scan_twin_name $master_name]
    }
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 9804 "No master $master_name for $name."
    }
    if { [$block findInst $inst_name] ne "NULL" } {
      utl::error FLW 9805 "$name is in the database already."
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set created $inst [list $role $clock]
  }
  return $created
}

proc eco_plan_nets { plan } {
  set block [ord::get_db_block]
  set nets  [dict create]
  foreach entry [dict get $plan net] {
    lassign $entry plan_net kind name pin
    switch -- $kind {
      new {
        if { [$block findNet $plan_net] ne "NULL" } {
          utl::error FLW 9806 "Net $plan_net is in the database already."
        }
        set net [odb::dbNet_create $block $plan_net]
      }
      port { set net [eco_port_net $name] }
      pin  { set net [eco_pin_net $name $pin] }
      default {
        utl::error FLW 9807 "Unknown kind $kind of plan net $plan_net."
      }
    }
    dict set nets $plan_net $net
  }
  return $nets
}

proc eco_connect_pins { plan nets } {
  foreach entry [dict get $plan pin] {
    lassign $entry name pin plan_net
    set iterm [[eco_inst $name] findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 9808 "$name has no pin $pin."
    }
    eco_connect $iterm [dict get $nets $plan_net]
  }
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

# Endpoints onto the plan's nets, old nets kept for the sweep
proc eco_reconnect_endpoints { plan nets } {
  set block  [ord::get_db_block]
  set seeds  {}
  foreach entry [dict get $plan endpoint] {
    lassign $entry name pin plan_net
    set net [dict get $nets $plan_net]
    if { $name eq "port" } {
      set bterm [$block findBTerm $pin]
      set iterm "NULL"
      set feed  [$bterm getNet]
      while { [set driver [eco_driver $feed]] ne "NULL" && [eco_is_repeater [$driver getInst]] } {
        set iterm [[$driver getInst] findITerm A]
        set feed  [$iterm getNet]
      }
      if { $iterm eq "NULL" } {
        lappend seeds $feed
        $bterm disconnect
        $bterm connect $net
        continue
      }
    } else {
      # Buffers that feed this endpoint alone stay, and the new cone drives
      # the first of them. Hold buffers go, since they pad the old path.
      set iterm [[eco_inst $name] findITerm $pin]
      while { [set feed [$iterm getNet]] ne "NULL" && [llength [eco_loads $feed]] == 1
              && [llength [$feed getBTerms]] == 0 && [set driver [eco_driver $feed]] ne "NULL"
              && [eco_is_repeater [$driver getInst]] && ![string match hold* [[$driver getInst] getName]] } {
        set iterm [[$driver getInst] findITerm A]
      }
    }
    lappend seeds [$iterm getNet]
    eco_connect $iterm $net
  }
  return $seeds
}

# ----------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------

# The chain is closed over a removed flop. Each scan input that its
# output reached, also through hold buffers, takes the flop's own scan
# input, and the nets left behind go to the sweep.
proc eco_remove_registers { plan } {
  set seeds {}
  foreach entry [dict get $plan remove] {
    set inst [eco_inst [lindex $entry 0]]
    set name [$inst getName]
    set scan_in [$inst findITerm SI]
    set output  [[$inst findITerm QN] getNet]
    if { $scan_in ne "NULL" && [$scan_in getNet] ne "NULL" } {
      set before  [$scan_in getNet]
      set pending [list $output]
      set closed  0
      while { [llength $pending] > 0 } {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [eco_loads $net] {
          set reader [$iterm getInst]
          if { [eco_is_repeater $reader] } {
            lappend pending [[$reader findITerm Y] getNet]
          } elseif { [[$iterm getMTerm] getName] eq "SI" } {
            lappend seeds $net
            eco_connect $iterm $before
            incr closed
          }
        }
        if { [llength [$net getBTerms]] > 0 } {
          utl::error FLW 9809 "$name ends a scan chain, which the stage does not close."
        }
      }
      if { $closed != 1 } {
        utl::error FLW 9810 "$name feeds $closed scan inputs, expected one."
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend seeds $net
      }
    }
    odb::dbInst_destroy $inst
    lappend ::eco_removed $name
  }
  return $seeds
}

# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

# Unread gates, buffers and nets
proc eco_sweep { seeds } {
  set pending {}
  foreach net $seeds {
    lappend pending [$net getName]
  }
  set block [ord::get_db_block]
  while { [llength $pending] > 0 } {
    set name    [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net     [$block findNet $name]
    if { $net eq "NULL" || [llength [eco_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if { ![eco_is_logic $inst] } {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set other [$iterm getNet]
        if { [llength [eco_loads $other]] > 0 || [llength [$other getBTerms]] > 0 } {
          set read 1
        }
      }
    }
    if { $read } {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        lappend outputs $other
      } else {
        lappend pending [$other getName]
      }
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
  }
}

# ----------------------------------------------------------------------
# Placement at the centroid of connected pins
# ----------------------------------------------------------------------

# Nets with many pins (resets, enables) are left out, since their centre
# says nothing of a cell's place.
proc eco_place_cells { insts max_pins } {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set fresh  [dict create]
  foreach inst $insts {
    dict set fresh $inst 1
  }

  set net_pins [dict create]
  set cell_nets [dict create]
  foreach inst $insts {
    dict set cell_nets $inst {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { ![dict exists $net_pins $net] } {
        set fixed {}
        set moving {}
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if { [dict exists $fresh $owner] } {
            lappend moving $owner
          } else {
            lassign [$other getAvgXY] found x y
            if { !$found } {
              lassign [$owner getLocation] x y
            }
            lappend fixed [list $x $y]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend fixed [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        dict set net_pins $net [list $fixed $moving]
      }
      lassign [dict get $net_pins $net] fixed moving
      if { [llength $fixed] + [llength $moving] <= $max_pins } {
        dict lappend cell_nets $inst $net
      }
    }
  }

  set place [dict create]
  for { set round 0 } { $round < 40 } { incr round } {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [dict get $cell_nets $inst] {
        lassign [dict get $net_pins $net] fixed moving
        set points $fixed
        foreach other $moving {
          if { $other ne $inst && [dict exists $place $other] } {
            lappend points [dict get $place $other]
          }
        }
        if { [llength $points] == 0 } {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        foreach point $points {
          set net_x [expr { $net_x + [lindex $point 0] }]
          set net_y [expr { $net_y + [lindex $point 1] }]
        }
        set sum_x [expr { $sum_x + $net_x / [llength $points] }]
        set sum_y [expr { $sum_y + $net_y / [llength $points] }]
        incr count
      }
      if { $count > 0 } {
        dict set place $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      }
    }
  }

  set unplaced 0
  foreach inst $insts {
    if { ![dict exists $place $inst] } {
      incr unplaced
      dict set place $inst [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
    }
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    set x [expr { min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if { $unplaced > 0 } {
    utl::warn FLW 9811 "$unplaced new cells had no placed neighbour and start at the core's centre."
  }
}

# ----------------------------------------------------------------------
# Loads on buffered start nets
# ----------------------------------------------------------------------

# Buffer tree of a start net
proc eco_repeater_tree { root } {
  set tree    [list $root]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if { [eco_is_repeater $inst] && ![$inst isDoNotTouch] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && [$output getSigType] ne "CLOCK" && [lsearch -exact $tree $output] < 0 } {
          lappend tree $output
          lappend pending $output
        }
      }
    }
  }
  return $tree
}

# New cells first read a start signal at its driver. Once they are
# placed, each takes the signal from the nearest net of its buffer tree
# that feeds logic, so that a high-fanout start net (the core reset, say)
# gains no far loads at its root. Nets behind hold buffers that feed only
# scan inputs are left out.
proc eco_rehome_loads { plan nets insts } {
  set fresh [dict create]
  foreach inst $insts {
    dict set fresh $inst 1
  }
  set moved 0
  foreach entry [dict get $plan net] {
    lassign $entry plan_net kind
    if { $kind ni {pin port} } {
      continue
    }
    set root [dict get $nets $plan_net]
    set tree [eco_repeater_tree $root]
    if { [llength $tree] == 1 } {
      continue
    }
    set places [dict create]
    foreach net $tree {
      set points {}
      set reads  0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [dict exists $fresh $inst] } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if { $found } {
          lappend points [list $x $y]
        }
        if { [$iterm getIoType] eq "INPUT" && ![eco_is_repeater $inst] && [[$iterm getMTerm] getName] ne "SI" } {
          set reads 1
        }
      }
      if { $reads || $net eq $root } {
        dict set places $net $points
      }
    }
    foreach iterm [eco_loads $root] {
      set inst [$iterm getInst]
      if { ![dict exists $fresh $inst] } {
        continue
      }
      set here  [eco_centre $inst]
      set best  $root
      set least 1e30
      dict for {net points} $places {
        foreach point $points {
          set distance [eco_distance $here $point]
          if { $distance < $least } {
            set least $distance
            set best  $net
          }
        }
      }
      if { $best ne $root } {
        eco_connect $iterm $best
        incr moved
      }
    }
  }
  return $moved
}

# ----------------------------------------------------------------------
# Start and changes
# ----------------------------------------------------------------------

proc eco_signal_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

# Pins with master and place
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
                  [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_wire_key { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_changed_nets { start_pins } {
  set changed [dict create]
  foreach net [eco_signal_nets] {
    set name [$net getName]
    if { ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net] } {
      dict set changed $name $net
    }
  }
  return $changed
}

# Lock unresized start cells
proc eco_lock_start { start_cells } {
  set block [ord::get_db_block]
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [lindex $entry 1] ne "PLACED" } {
      continue
    }
    if { [[$inst getMaster] getName] eq [lindex $entry 0] } {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
    }
  }
}
