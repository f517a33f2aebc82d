# ======================================================================
# clock_tree.tcl
# Top clock trunk, H-tree and SRAM clock pins
# ======================================================================

set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set db      [ord::get_db]
set core    [$block getCoreArea]

set trunk_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set column_master [$db findMaster BUFx8_ASAP7_75t_L]
set trunk_step    60.0

proc clock_um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# A net must not share its buffer's name, which a netlist reader takes
# for a clash between a wire and a cell.
proc clock_buffer { name master x y input } {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [clock_um $x] [clock_um $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# ----------------------------------------------------------------------
# Lane clock pins by column
# ----------------------------------------------------------------------

set root_net [[$block findBTerm clk_core] getNet]
set columns  [dict create]
set others   {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "trk_lane" } {
    regexp {u_lane([0-9])} [$inst getName] -> lane
    dict lappend columns [expr { $lane % 4 }] $iterm
  } else {
    lappend others $iterm
  }
}
if { [dict size $columns] != 4 } {
  utl::error FLW 9701 "Expected lanes in four columns, found [dict size $columns]."
}

set column_x  {}
set pin_y     {}
foreach column [lsort -integer [dict keys $columns]] {
  set xs {}
  foreach iterm [dict get $columns $column] {
    lassign [clock_pin_xy $iterm] x y
    lappend xs $x
    lappend pin_y $y
  }
  lappend column_x [expr { ([lindex $xs 0] + [lindex $xs 1]) / 2.0 }]
}
set channel_y [expr { ([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0 }]
set center_x  [expr { ([lindex $column_x 1] + [lindex $column_x 2]) / 2.0 }]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# From the southwest pin up the west margin to the central channel, then
# east to the middle of the lane array, a buffer every trunk_step
set margin_x  [expr { double([$core xMin]) / $dbu + 0.3 }]
set low_y     [expr { double([$core yMin]) / $dbu + 1.0 }]
set length    [expr { ($channel_y - $low_y) + ($center_x - $margin_x) }]
set count     [expr { int(ceil($length / $trunk_step)) }]
set step      [expr { $length / $count }]

set net $root_net
for { set i 0 } { $i < $count } { incr i } {
  set along [expr { $i * $step }]
  if { $along <= $channel_y - $low_y } {
    set x $margin_x
    set y [expr { $low_y + $along }]
  } else {
    set x [expr { $margin_x + $along - ($channel_y - $low_y) }]
    set y $channel_y
  }
  set net [clock_buffer clock_trunk_$i $trunk_master $x $y $net]
}

# ----------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------

# Equal buffer depth to the four lane columns, each feeding the clock
# pins of its south and north lane, and to the strip tap

set root [clock_buffer clock_h_root $branch_master $center_x $channel_y $net]

set west_x [expr { ([lindex $column_x 0] + [lindex $column_x 1]) / 2.0 }]
set east_x [expr { ([lindex $column_x 2] + [lindex $column_x 3]) / 2.0 }]
set west   [clock_buffer clock_h_west $branch_master $west_x $channel_y $root]
set east   [clock_buffer clock_h_east $branch_master $east_x $channel_y $root]

foreach column {0 1 2 3} {
  set parent [expr { $column < 2 ? $west : $east }]
  set net    [clock_buffer clock_h_column$column $column_master [lindex $column_x $column] \
                $channel_y $parent]
  foreach iterm [dict get $columns $column] {
    $iterm disconnect
    $iterm connect $net
  }
}

# Strip branch, at the same depth as the columns, with its tap midway
# between the east lane column and the SRAM stack
set lanes_east  0
set srams_west  [$core xMax]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { $name eq "trk_lane" } {
    set lanes_east [expr { max($lanes_east, [[$inst getBBox] xMax]) }]
  } elseif { $name eq "fakeram_256x64" } {
    set srams_west [expr { min($srams_west, [[$inst getBBox] xMin]) }]
  }
}
set strip_x   [expr { ($lanes_east + $srams_west) / 2.0 / $dbu }]
set middle_x  [expr { ($center_x + $strip_x) / 2.0 }]
set strip_mid [clock_buffer clock_h_strip_feed $branch_master $middle_x $channel_y $root]
set strip_tap [clock_buffer clock_h_strip $branch_master $strip_x $channel_y $strip_mid]

foreach iterm $others {
  $iterm disconnect
  $iterm connect $strip_tap
}

# The builder leaves dont_touch nets as they stand and makes one tree
# below the strip tap, balancing the divider's gated branches against the
# core registers. Naming the tap in -clk_nets instead left the divided
# registers about 100 ps late, which showed as hold misses on every scan
# link from a core flop into a divided one.
foreach inst [$block getInsts] {
  if { [string match clock_trunk_* [$inst getName]] || [string match clock_h_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    set output [[$inst findITerm Y] getNet]
    if { $output ne $strip_tap } {
      set_dont_touch [get_nets [$output getName]]
    }
  }
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. They leave the tree now and join a leaf of
# their own clock's register tree afterwards.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set iterm [$inst findITerm clk]

  # An SRAM behind a clock gate of its own stays on it, and the builder
  # clocks the gate as a sink beside the flops. The divided clocks also
  # leave a gate, so only a gate whose one sink is this SRAM counts.
  set gated 0
  set sinks 0
  foreach pin [[$iterm getNet] getITerms] {
    if { [$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]] } {
      set gated 1
    } elseif { [$pin isInputSignal] } {
      incr sinks
    }
  }
  if { $gated && $sinks == 1 } {
    continue
  }
  lappend ::sram_clock_nets [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
