# ======================================================================
# post_cts.tcl
# SRAM clock pins beside register leaves, then repair
# ======================================================================

# Each SRAM is clocked beside the leaf of its own clock's tree whose
# driver is nearest its clock pin. Its clock pin loads as much as a leaf
# of flops (25 fF), so it gets a buffer of its own fed from the same net
# as that leaf's driver, rather than a place on the leaf.
proc clock_leaf_nets { root } {
  set leaves  {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set has_sink 1
      }
    }
    if { $has_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index  0
foreach entry $::sram_clock_nets {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best  "NULL"
  set least 1e30
  foreach net [clock_leaf_nets [$block findNet $net_name]] {
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && ![string match sram_clock_buffer_* [[$driver getInst] getName]] } {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $distance < $least } {
          set least $distance
          set best  [$driver getInst]
        }
      }
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 9703 "No register leaf was found for $inst_name on $net_name."
  }

  set feed   [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr { $pin_x - 2 * $dbu }] $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells sram_clock_buffer_$index]
  utl::info FLW 9704 "$inst_name clock beside [$best getName] on [$feed getName]."
  incr index
}

# The hold budget of the clk_qtr inputs counts from the mean clk_qtr
# arrival. In the timing of the top with the lanes' netlists that mean
# also counts the lanes' own clk_qtr sinks, and the reference register
# can lie some 10 ps earlier than in the top's own timing, which is what
# the repair sees. Where QUARTER_INPUT_HOLD_MARGIN is set (ps), the
# repair takes these inputs' hold against a reference that much earlier.
# The sign-off reads the constraints unchanged.
proc level_repair_budgets { } {
  if { ![info exists ::env(QUARTER_INPUT_HOLD_MARGIN)] } {
    return
  }
  set margin $::env(QUARTER_INPUT_HOLD_MARGIN)
  set_input_delay -min [expr { -$margin }] {*}[at_mean_arrival clk_qtr] \
    [get_ports {epoch_strobe dump_tready}]
  utl::info FLW 9705 "Quarter inputs repaired for hold against a reference $margin ps earlier."
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
