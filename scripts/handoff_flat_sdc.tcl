# ======================================================================
# handoff_flat_sdc.tcl
# Top constraints for the top with the lanes' netlists
# ======================================================================

set handoff $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)

# ======================================================================
# Design
# ======================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $handoff/trk_lane/trk_lane.v
read_verilog $handoff/cicely_trk/cicely_trk.v
link_design cicely_trk

# ======================================================================
# Constraints
# ======================================================================
# The top's constraints find the top's own divider gates by a
# hierarchical pattern, which here also finds the eight lanes' gates, and
# they expect one of each. While they are read, that lookup returns the
# top's gates alone, and clk_half and clk_qtr are then defined at the
# lanes' gates as well. The crossing bounds and the shift case analysis
# then reach the lanes' registers too, as in the lanes' own constraints.

set lane_twins [dict create]

proc full_names { objects } {
  return [lmap object $objects { get_full_name $object }]
}

# Top gates only
rename get_pins flat_get_pins
proc get_pins { args } {
  global lane_twins
  set pins [flat_get_pins {*}$args]
  if { "-hierarchical" ni $args } {
    return $pins
  }
  set own   {}
  set twins {}
  foreach pin $pins {
    if { [string match u_lane* [get_full_name $pin]] } {
      lappend twins $pin
    } else {
      lappend own $pin
    }
  }
  if { [llength $own] > 0 && [llength $twins] > 0 } {
    dict set lane_twins [lsort [full_names $own]] $twins
  }
  return $own
}

# Divided clocks at all nine dividers
rename create_generated_clock flat_create_generated_clock
proc create_generated_clock { args } {
  global lane_twins
  set own [lindex $args end]
  set key [lsort [full_names $own]]
  if { [dict exists $lane_twins $key] } {
    set own [concat $own [dict get $lane_twins $key]]
  }
  flat_create_generated_clock {*}[lrange $args 0 end-1] $own
}

# The port budgets come from the block's own constraints below, so the
# tree is taken as unbuilt here and each budget names its clock alone.
set ::clock_tree_built 0
source $::env(HANDOFF_SDC)

rename get_pins {}
rename flat_get_pins get_pins
rename create_generated_clock {}
rename flat_create_generated_clock create_generated_clock

foreach name {clk_half clk_qtr} {
  set sources [llength [get_property [get_clocks $name] sources]]
  if { $sources != 9 } {
    error "$name is defined at $sources divider gates, not at the top's and the eight lanes'"
  }
}

foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

set flat_file $::env(HANDOFF_OUT).flat
write_sdc -no_timestamp -digits 4 $flat_file

# ======================================================================
# Port budgets
# ======================================================================
# Each budget counts from the register nearest the mean arrival of the
# top's own registers, as measured at sign-off, where the lanes are
# blocks. Those lines are taken from the block's constraints, once the
# rest of each line is seen to be the same.

proc read_lines { path } {
  set stream [open $path r]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  return $lines
}

proc port_delay { line } {
  return [regexp {^set_(input|output)_delay } $line]
}

set block_lines [read_lines $::env(HANDOFF_BLOCK_SDC)]
set flat_lines  [read_lines $flat_file]

set block_delays [lmap line $block_lines { expr { [port_delay $line] ? $line : [continue] } }]
set flat_delays  [lmap line $flat_lines { expr { [port_delay $line] ? $line : [continue] } }]
set unreferenced [lmap line $block_delays { regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" }]

if { [lsort $unreferenced] ne [lsort $flat_delays] } {
  set only_block [lmap line $unreferenced { expr { $line in $flat_delays ? [continue] : $line } }]
  set only_flat  [lmap line $flat_delays { expr { $line in $unreferenced ? [continue] : $line } }]
  error "port delays differ between the block's and the flat constraints:\
    [llength $only_block] only in the block's ([lindex $only_block 0]),\
    [llength $only_flat] only in the flat ones ([lindex $only_flat 0])"
}

set stream [open $::env(HANDOFF_OUT) w]
set placed 0
foreach line $flat_lines {
  if { ![port_delay $line] } {
    puts $stream $line
  } elseif { !$placed } {
    puts $stream [join $block_delays "\n"]
    set placed 1
  }
}
close $stream
file delete $flat_file

puts "constraints of cicely_trk in $mode with the lanes' netlists: $::env(HANDOFF_OUT),\
  [llength $block_delays] port delays from [file tail $::env(HANDOFF_BLOCK_SDC)]"
