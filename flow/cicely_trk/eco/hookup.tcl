# ======================================================================
# hookup.tcl
# Clock, scan enable and scan chain of new flops
# ======================================================================

proc eco_is_flop { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [scan_is_scan_flop $name] || [scan_is_plain_flop $name] }]
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# Clock root from the plan
proc eco_clock_root { clock } {
  set block [ord::get_db_block]
  if { [regexp {^port:(.*)$} $clock -> port] } {
    return [[$block findBTerm $port] getNet]
  }
  if { [regexp {^pin:(.*)/([^/]*)$} $clock -> name pin] } {
    return [[[eco_inst $name] findITerm $pin] getNet]
  }
  utl::error FLW 9821 "Unreadable clock $clock in the plan."
}

# Leaves with their flop count and centre
proc eco_clock_leaves { root } {
  set leaves  {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops   {}
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if { [eco_is_repeater $inst] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [eco_is_flop $inst] } {
        lappend flops $inst
      }
    }
    if { [llength $flops] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach inst $flops {
      lassign [eco_centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend leaves [list $net [llength $flops] [expr { $x / [llength $flops] }] [expr { $y / [llength $flops] }]]
  }
  return $leaves
}

# Each new flop joins the leaf nearest to it while the leaf has room.
# Those that find their leaf full are pooled, split by place into groups
# of at most a leaf's room, and each group gets a leaf of its own: a copy
# of the buffer of the leaf nearest the group, on the same parent net, so
# that the group sits at the depth of its neighbours.
proc eco_join_leaves { insts pin leaves room prefix } {
  set block  [ord::get_db_block]
  set groups [dict create]
  foreach inst $insts {
    set here  [eco_centre $inst]
    set best  0
    set least 1e30
    set index 0
    foreach leaf $leaves {
      set distance [eco_distance $here [lrange $leaf 2 3]]
      if { $distance < $least } {
        set least $distance
        set best  $index
      }
      incr index
    }
    dict lappend groups $best [list $least $inst]
  }

  set joined [dict create]
  set pool   {}
  dict for {index group} $groups {
    lassign [lindex $leaves $index] net count
    set group [lmap entry [lsort -real -index 0 $group] { lindex $entry 1 }]
    set free  [expr { max($room - $count, 0) }]
    foreach inst [lrange $group 0 [expr { $free - 1 }]] {
      eco_connect [$inst findITerm $pin] $net
      dict lappend joined [$net getName] [$inst getName]
    }
    lappend pool {*}[lrange $group $free end]
  }
  if { [llength $pool] == 0 } {
    return $joined
  }

  set count [expr { ([llength $pool] + $room - 1) / $room }]
  foreach chunk [scan_split [scan_serpentine $pool 4.0] $count] {
    set x 0
    set y 0
    foreach inst $chunk {
      lassign [eco_centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set centre [list [expr { $x / [llength $chunk] }] [expr { $y / [llength $chunk] }]]
    set model  "NULL"
    set least  1e30
    foreach leaf $leaves {
      set driver [eco_driver [lindex $leaf 0]]
      set distance [eco_distance $centre [lrange $leaf 2 3]]
      if { $driver ne "NULL" && [eco_is_repeater [$driver getInst]] && $distance < $least } {
        set least $distance
        set model [$driver getInst]
      }
    }
    if { $model eq "NULL" } {
      utl::error FLW 9823 "No leaf buffer to copy for [llength $chunk] new sinks of $pin."
    }
    set net    [[$model findITerm Y] getNet]
    set name   "${prefix}_[dict get [dict incr ::eco_leaf_count $prefix] $prefix]"
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType [$net getSigType]
    if { [$net getNonDefaultRule] ne "NULL" } {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    eco_connect [$buffer findITerm A] [[$model findITerm A] getNet]
    eco_connect [$buffer findITerm Y] $output
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    foreach inst $chunk {
      eco_connect [$inst findITerm $pin] $output
      dict lappend joined [$output getName] [$inst getName]
    }
  }
  return $joined
}

# Clock leaves of new flops
proc eco_hook_clocks { registers } {
  set roots [dict create]
  foreach {inst clock} $registers {
    dict lappend roots $clock $inst
  }
  set report [dict create]
  dict for {clock insts} $roots {
    set leaves [eco_clock_leaves [eco_clock_root $clock]]
    if { [llength $leaves] == 0 } {
      utl::error FLW 9822 "No leaf with flops was found below $clock."
    }
    set room [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    set report [dict merge $report [eco_join_leaves $insts CLK $leaves $room $::env(ECO_NAME_PREFIX)_clock_leaf]]
  }
  return $report
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# Enable leaves with their reader count
proc eco_hook_scan_enable { flops fanout } {
  set fresh [dict create]
  foreach inst $flops {
    dict set fresh $inst 1
  }
  set nets [dict create]
  foreach inst [scan_flops] {
    if { ![dict exists $fresh $inst] && [[$inst findITerm SE] getNet] ne "NULL" } {
      dict set nets [[$inst findITerm SE] getNet] 1
    }
  }
  set leaves {}
  foreach net [dict keys $nets] {
    set driver [eco_driver $net]
    set owner  [expr { $driver ne "NULL" ? [$driver getInst] : [[lindex [eco_loads $net] 0] getInst] }]
    lappend leaves [list $net [llength [eco_loads $net]] {*}[eco_centre $owner]]
  }
  return [eco_join_leaves $flops SE $leaves $fanout $::env(ECO_NAME_PREFIX)_scan_enable_leaf]
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Clock source behind buffers
proc eco_clock_source { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![eco_is_repeater $inst] } {
      return "pin:[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A new flop goes into the chain just ahead of the nearest stitched flop
# on the same clock tree, so that the new link sees little skew in shift.
# It takes that flop's scan input and passes its own output on to it.
proc eco_stitch { flops } {
  set fresh [dict create]
  foreach inst $flops {
    dict set fresh $inst 1
  }
  set by_clock [dict create]
  foreach inst [scan_flops] {
    if { [dict exists $fresh $inst] || [[$inst findITerm SI] getNet] eq "NULL" } {
      continue
    }
    set source [eco_clock_source [[$inst findITerm CLK] getNet]]
    dict lappend by_clock $source [list $inst [eco_centre $inst]]
  }

  set report {}
  foreach inst $flops {
    set source [eco_clock_source [[$inst findITerm CLK] getNet]]
    if { ![dict exists $by_clock $source] } {
      utl::error FLW 9825 "No stitched flop shares the clock $source of [$inst getName]."
    }
    set here  [eco_centre $inst]
    set best  "NULL"
    set least 1e30
    foreach entry [dict get $by_clock $source] {
      lassign $entry other place
      set distance [eco_distance $here $place]
      if { $distance < $least } {
        set least $distance
        set best  $other
      }
    }
    set next_input [$best findITerm SI]
    eco_connect [$inst findITerm SI] [$next_input getNet]
    eco_connect $next_input [scan_output_net $inst eco [llength $report]]
    lappend report [list [$inst getName] [$best getName] $source]
  }
  return $report
}
