# ======================================================================
# flat_timing.tcl
# Flat timing of the top with all lanes
# ======================================================================

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top_dir   $::env(FLAT_TOP_VIEWS)
set lane_dir  $::env(FLAT_LANE_VIEWS)
set out_dir   $::env(FLAT_OUT_DIR)
set failures  0

file mkdir $out_dir

# Verdict of one item
proc item { condition text } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc full_names { objects } {
  return [lmap object $objects { get_full_name $object }]
}

proc view_record { dir key } {
  set stream [open $dir/views.txt r]
  set text [read $stream]
  close $stream
  if { ![regexp -line "^$key\\s+(.*)$" $text -> value] } {
    error "$dir/views.txt has no $key"
  }
  return $value
}

# ======================================================================
# Design
# ======================================================================

source $::env(FLAT_SETTINGS)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Top with the lanes' netlists
read_verilog $top_dir/netlist.v
read_verilog $lane_dir/netlist.v
link_design -hier cicely_trk

set lanes [lsort [full_names [get_cells -filter "ref_name == trk_lane" *]]]
item { [llength $lanes] == 8 } "flat $mode $corner: [llength $lanes] lane instances linked with their netlists"

# Parasitics, one lane instance at a time
read_spef $top_dir/$corner.spef
foreach lane $lanes {
  read_spef -path $lane $lane_dir/$corner.spef
}

# Drivers without parasitics are counted where their net has a load,
# since the adders' unused outputs are never extracted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach name [regexp -all -inline -line {^ \S+/\S+$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr unannotated
  }
}
item { $unannotated == 0 } "flat $mode $corner: $unannotated loaded nets without parasitics"

# ======================================================================
# Constraints
# ======================================================================
# The top's constraints find the top's own divider gates by a
# hierarchical pattern, which in the flat netlist also finds the eight
# lanes' gates, and they expect one of each. While they are read, that
# lookup returns the top's gates alone, and clk_half and clk_qtr are then
# defined at the lanes' gates as well. They are defined before the port
# delays, which are measured from the mean arrival at each clock's
# registers.

# The constraints' arrival procedure measures the port delays on the built tree
# only where clock_tree_built is set.
set tree_built [expr { [view_record $top_dir tree] && [view_record $lane_dir tree] }]
set ::clock_tree_built $tree_built

set lane_twins [dict create]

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

source $::env(FLAT_SDC)

rename get_pins {}
rename flat_get_pins get_pins
rename create_generated_clock {}
rename flat_create_generated_clock create_generated_clock

# Clock definitions as read
foreach name {clk_half clk_qtr} {
  set sources [get_property [get_clocks $name] sources]
  item { [llength $sources] == 9 } "flat $mode $corner: $name defined at [llength $sources] divider gates"
}

item { $tree_built } "flat $mode $corner: clock trees built in [view_record $top_dir source] and [view_record $lane_dir source]"
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Slack
# ======================================================================

# Setup keeps a margin, since the lanes' and the top's own sign-off
# runs each see only their side of the paths across the boundary.
set setup_margin 20.0

foreach {check side} {setup max hold min} {
  set slack [expr { [sta::worst_slack_cmd $side] * 1e12 }]
  set total [expr { [sta::total_negative_slack_cmd $side] * 1e12 }]
  set line [format "flat %s %s %s: worst %.1f ps, total negative %.1f ps" $mode $corner $check $slack $total]
  set bar [expr { $check eq "setup" ? $setup_margin : 0.0 }]
  item { $slack >= $bar } "$line, at least [format %.1f $bar] ps"
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $out_dir/${mode}_${corner}_$check.rpt
}

# ======================================================================
# Paths across the lane boundary
# ======================================================================
# The worst path in each direction and for each capture clock, with the
# clock arrival at the launching and the capturing register. Scan ports
# of the top count as the top's side.

proc clock_pin_time { lines } {
  foreach line $lines {
    if { [regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+\S+/CLK \(} $line -> time] } {
      return $time
    }
  }
  return port
}

set all_cells   [all_registers -cells]
set lane_cells  [get_cells -quiet [lmap cell $all_cells { expr { [string match u_lane* [get_full_name $cell]] ? [get_full_name $cell] : [continue] } }]]
set top_cells   [get_cells -quiet [lmap cell $all_cells { expr { [string match u_lane* [get_full_name $cell]] ? [continue] : [get_full_name $cell] } }]]
set stream [open $out_dir/${mode}_${corner}_boundary.rpt w]
foreach {check side} {setup max hold min} {
  foreach clock {clk_core clk_half clk_qtr} {
    set captured  [all_registers -cells -clock [get_clocks $clock]]
    set into_lane [get_cells -quiet $captured -filter "full_name =~ u_lane*"]
    set into_top  [get_cells -quiet $captured -filter "full_name !~ u_lane*"]
    set pairs [list "top to lane" $top_cells $into_lane "top port to lane" [all_inputs] $into_lane \
                 "lane to top" $lane_cells $into_top]
    if { $clock eq "clk_core" } {
      lappend pairs "lane to top port" $lane_cells [all_outputs]
    }
    foreach {direction from to} $pairs {
      if { [llength $to] == 0 || [llength $from] == 0 } {
        continue
      }
      with_output_to_variable text { report_checks -path_delay $side -from $from -to $to \
        -format full_clock_expanded -digits 1 -group_path_count 1 }
      if { ![regexp {(-?[0-9.]+)\s+slack} $text -> slack] } {
        continue
      }
      regexp {Startpoint: (\S+)} $text -> start
      regexp {Endpoint: (\S+)} $text -> end
      set lines    [split $text "\n"]
      set split_at [lsearch -regexp $lines {data arrival time}]
      set launch   [clock_pin_time [lrange $lines 0 $split_at]]
      set capture  [clock_pin_time [lrange $lines $split_at end]]
      puts [format "boundary %s %s %s %-16s %-8s slack %7.1f ps, launch %s, capture %s, %s to %s" \
              $mode $corner $check $direction $clock $slack $launch $capture $start $end]
      puts $stream "=== $check $direction $clock"
      puts $stream $text
    }
  }
}
close $stream

# The top's own endpoints are sign-off's to judge at its level. Those in
# the lanes are constrained here only by the top's constraints and the
# lanes' divided clocks.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap name [regexp -all -inline -line {^\s+\S+} $unconstrained] {
  expr { [string match u_lane* [string trim $name]] ? [string trim $name] : [continue] }
}]
item { [llength $endpoints] == 0 } \
  "flat $mode $corner: [llength $endpoints] unconstrained endpoints inside the lanes [lrange $endpoints 0 3]"

# ======================================================================
# Clock arrivals
# ======================================================================
# Each sink takes the clock that its arrival report shows on the rising
# edge, since a register behind a divider gate is also listed under
# clk_core. Its arrival is the mean of the early and late one, so that
# the derates drop out of insertion delay and skew. The pins' own arrival
# properties can't serve, as at some sinks they hold later arrivals than
# the clock's. SRAM clock pins count as sinks of the top.

set sink_pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]

set sinks {}
foreach pin $sink_pins {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found [regexp -all -inline {\((clk_core|clk_half|clk_qtr) \^\) r (\S+):(\S+)} $text]
  if { [llength $found] == 0 } {
    continue
  }
  if { [llength $found] > 4 } {
    error "[get_full_name $pin] takes more than one core clock: $text"
  }
  lassign $found -> name early late
  set partition top
  regexp {^(u_lane[0-9]+)/} [get_full_name $pin] -> partition
  dict lappend sinks [list $name $partition] [expr { ($early + $late) / 2.0 }]
}

# Earliest and latest sink by clock and partition
set stream [open $out_dir/${mode}_${corner}.arrivals w]
puts $stream [format "# %-16s %s" top [view_record $top_dir source]]
puts $stream [format "# %-16s %s" top_parasitics [view_record $top_dir parasitics]]
puts $stream [format "# %-16s %s" lane [view_record $lane_dir source]]
puts $stream [format "# %-16s %s" lane_parasitics [view_record $lane_dir parasitics]]
puts $stream [format "# %-16s %d" tree $tree_built]
puts $stream "# clock partition sinks earliest_ps latest_ps"
foreach key [lsort [dict keys $sinks]] {
  set arrivals [dict get $sinks $key]
  puts $stream [format "%-9s %-8s %6d %9.1f %9.1f" {*}$key [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $stream

# Verdict
if { $failures > 0 } {
  puts "flat $mode $corner: $failures failed"
  exit 1
}
puts "flat $mode $corner: all passed"
