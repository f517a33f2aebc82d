# ======================================================================
# scan.tcl
# Scan flop swap, chain stitching and enable tree
# ======================================================================

# The kit's scan_replace crashes on this platform, so flops are swapped
# and stitched on the database. SDFHx* has only QN and stores like
# DFFHQNx*, so every chain inverts from one flop to the next.

# ----------------------------------------------------------------------
# Flop classes
# ----------------------------------------------------------------------

proc scan_is_plain_flop { master_name } {
  return [regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} $master_name]
}

proc scan_is_scan_flop { master_name } {
  return [regexp {^SDFHx[0-9]_ASAP7_75t_(L|R|SL)$} $master_name]
}

proc scan_twin_name { master_name } {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt
  return "SDFHx${drive}_ASAP7_75t_${vt}"
}

# First stages of the synchronizers stay plain and out of every chain.
# Bus bits keep their escaped brackets in the database's names.
proc scan_is_sync_first_stage { inst_name } {
  return [regexp {(^|\.)u_sync_[^.]*\.meta(\\?\[[0-9]+\\?\])?(\$|$)} $inst_name]
}

# ----------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------

proc scan_netlist_area_um2 { } {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if { [scan_is_plain_flop $name] && ![scan_is_sync_first_stage [$inst getName]] } {
      set master [$db findMaster [scan_twin_name $name]]
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

proc scan_swap_flops { scan_enable_port } {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set enable  [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept    0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![scan_is_plain_flop $name] } {
      continue
    }
    set inst_name [$inst getName]
    if { [scan_is_sync_first_stage $inst_name] } {
      incr kept
      continue
    }

    set twin [$db findMaster [scan_twin_name $name]]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${inst_name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  if { $swapped == 0 } {
    utl::error FLW 9101 "No flop was swapped for its scan twin."
  }
  utl::info FLW 9102 "Scan swap: $swapped flops swapped, $kept synchronizer first stages kept plain."
}

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------

# Follows a clock pin back through gates and buffers to the port.
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------
# Stitch by location
# ----------------------------------------------------------------------

# Serpentine order in horizontal bands, from the north edge down.
proc scan_serpentine { insts band_um } {
  set block [ord::get_db_block]
  set band  [expr { int($band_um * [$block getDbUnitsPerMicron]) }]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x   [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y   [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set row [expr { -($y / $band) }]
    set key [expr { ($row % 2) ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_port_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 9103 "Scan port $port_name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net { inst chain index } {
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_link${index}"]
    $output connect $net
  }
  return $net
}

# A scan output that the RTL tied low is moved off its tie cell, and the
# tie cell goes if nothing else reads it.
proc scan_connect_output { port_name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 9104 "Scan port $port_name is missing."
  }
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if { $readers == 0 && [llength [$old getBTerms]] == 0 } {
      foreach driver $drivers {
        if { [string match TIE* [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc scan_stitch_chain { chain flops in_port out_port } {
  set previous [scan_port_net $in_port]
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst $chain $index]
    incr index
  }
  scan_connect_output $out_port $previous
}

proc scan_split { items count } {
  set total [llength $items]
  set parts {}
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { ($total * $i) / $count }]
    set last  [expr { ($total * ($i + 1)) / $count - 1 }]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Core chains take the flops of clk_core and its divided clocks, which
# all run on clk_core in shift. Ring chains take the clk_ring flops.
proc scan_stitch_level { core_chains ring_chains first_chain band_um } {
  set block [ord::get_db_block]
  set core  {}
  set ring  {}
  foreach inst [$block getInsts] {
    if { ![scan_is_scan_flop [[$inst getMaster] getName]] } {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    switch -- $port {
      clk_core { lappend core $inst }
      clk_ring { lappend ring $inst }
      default {
        utl::error FLW 9105 "Scan flop [$inst getName] has no clock root on a port."
      }
    }
  }

  set report {}
  set chain  0
  foreach flops [scan_split [scan_serpentine $core $band_um] $core_chains] {
    scan_stitch_chain $chain $flops "scan_in\[[expr { $first_chain + $chain }]\]" \
      "scan_out\[[expr { $first_chain + $chain }]\]"
    lappend report [list $chain clk_core [llength $flops]]
    incr chain
  }
  foreach flops [scan_split [scan_serpentine $ring $band_um] $ring_chains] {
    scan_stitch_chain $chain $flops "scan_in\[[expr { $first_chain + $chain }]\]" \
      "scan_out\[[expr { $first_chain + $chain }]\]"
    lappend report [list $chain clk_ring [llength $flops]]
    incr chain
  }
  return $report
}

# ----------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------

# Groups the readers of the enable by place and gives each group a
# buffer at its centre, level by level, until the port drives few.
proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [scan_is_scan_flop [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_is_repeater { inst } {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# Repeaters that placement put on the enable are taken out first, so the
# tree is built from the placed readers alone. The walk goes back from
# one reader's net to the top of the repeater chain, then collects every
# reader below it with the number of inversions on its way.
proc scan_collapse_repeaters { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![scan_is_repeater $driver] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  set root      $net
  set repeaters {}
  set readers   {}
  set pending   [list [list $root 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set reader [$iterm getInst]
      if { [scan_is_repeater $reader] } {
        set inverts [string match INV* [[$reader getMaster] getName]]
        lappend repeaters $reader
        lappend pending [list [[$reader findITerm Y] getNet] [expr { $parity ^ $inverts }]]
      } elseif { $net ne $root } {
        if { $parity } {
          utl::error FLW 9108 "[$reader getName] reads the scan enable inverted."
        }
        lappend readers $iterm
      }
    }
  }

  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $root
  }
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
  return $root
}

# The root is the net on the scan flops' SE pins, which is the port's own
# net or the port buffer's output once the flow has buffered the ports.
proc scan_buffer_tree { buffer_master fanout band_um } {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set net    "NULL"
  set flops  [scan_flops]
  if { [llength $flops] > 0 } {
    set net [[[lindex $flops 0] findITerm SE] getNet]
  }
  if { $net eq "NULL" } {
    utl::error FLW 9107 "No scan enable net was found on the scan flops."
  }

  # Buffers that timing-driven placement put on the enable go first, so
  # that the tree below is built from the placed readers alone.
  set net [scan_collapse_repeaters $net]

  set level  0
  set count  0

  while { 1 } {
    set readers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend readers $iterm
      }
    }
    if { [llength $readers] <= $fanout } {
      break
    }
    set by_inst [dict create]
    foreach iterm $readers {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set groups [scan_split [scan_serpentine [dict keys $by_inst] $band_um] \
                  [expr { ([llength $readers] + $fanout - 1) / $fanout }]]
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach inst $group {
        set box [$inst getBBox]
        incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set name   "scan_enable_buffer_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "scan_enable_${level}_${index}"]
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      foreach inst $group {
        foreach iterm [dict get $by_inst $inst] {
          $iterm disconnect
          $iterm connect $branch
        }
      }
      incr index
      incr count
    }
    incr level
  }
  utl::info FLW 9106 "Scan enable tree on [$net getName]: $count buffers in $level levels."
}

# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------

proc scan_write_report { file_name chains } {
  set stream [open $file_name w]
  puts $stream [format "%-6s %-10s %s" chain clock flops]
  foreach entry $chains {
    puts $stream [format "%-6s %-10s %s" {*}$entry]
  }
  close $stream
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The flow buffers ports before the chains exist and leaves out inputs
# that are constant in a mode, so scan_mode and the stitched scan outputs
# would meet logic straight from the pin. Each gets a buffer beside its
# pin, kept from later repair by dont_touch, so that the long wire inside
# is the repair's to drive.
proc scan_buffer_ports { buffer_master } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match scan_out* $name] && $name ne "scan_mode" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if { ![scan_is_repeater [$iterm getInst]] } {
        set direct 1
      }
    }
    if { !$direct } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x   [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
    set y   [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_master \
                  -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
                  -buffer_name scan_port_buffer -net_name scan_port_net]
    set_dont_touch $buffer
    incr count
  }
  utl::info FLW 9109 "Scan port buffers: $count."
}
