# ======================================================================
# handoff_load.tcl
# Hand-off read as integration reads it
# ======================================================================

set level    $::env(LOAD_LEVEL)
set mode     $::env(LOAD_MODE)
set corner   $::env(LOAD_CORNER)
set handoff  $::env(LOAD_HANDOFF)
set out_dir  $::env(LOAD_OUT_DIR)
set name     "$level $mode $corner"
set failures 0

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

# Output of a script run in the caller's scope. OpenSTA's own
# with_output_to_variable runs it in a scope of its own and drops its
# errors, which would let a failed step pass.
proc captured { script } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } result options]
  set text [sta::redirect_string_end]
  if { $status == 1 } {
    puts $text
    return -options $options $result
  }
  return $text
}

# Warnings of one step, printed and counted
proc warnings { step text } {
  set found [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $text]
  foreach line [lrange $found 0 9] {
    puts "      $step: $line"
  }
  if { [llength $found] > 10 } {
    puts "      $step: [expr { [llength $found] - 10 }] more"
  }
  return [llength $found]
}

# ======================================================================
# Netlists
# ======================================================================

foreach lib $::env(LOAD_LIBS) {
  read_liberty $lib
}

read_verilog $handoff/trk_lane/trk_lane.v
if { $level ne "trk_lane" } {
  read_verilog $handoff/$level/$level.v
}
set linking [captured { link_design $level }]
set link_warnings [warnings link $linking]

set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if { [$instance is_leaf] && [$instance liberty_cell] eq "NULL" } {
    lappend unlinked [get_full_name $instance]
  }
}
item { $link_warnings == 0 && [llength $unlinked] == 0 } \
  [string trim "$name: [llength $unlinked] cells without a library cell, $link_warnings link warnings [lrange $unlinked 0 3]"]

set lanes [lsort [lmap cell [get_cells -filter "ref_name == trk_lane" *] { get_full_name $cell }]]
if { $level eq "cicely_trk" } {
  item { [llength $lanes] == 8 } "$name: [llength $lanes] lane instances linked with the lane's netlist"
}

# ======================================================================
# Parasitics
# ======================================================================

set annotation [captured {
  read_spef $handoff/$level/${level}_$corner.spef
  foreach lane $lanes {
    read_spef -path $lane $handoff/trk_lane/trk_lane_$corner.spef
  }
}]
set spef_warnings [warnings spef $annotation]
item { $spef_warnings == 0 } "$name: $spef_warnings SPEF warnings"

# A driver without parasitics counts where its net has a load, since
# the adders' unused outputs are never extracted.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
foreach driver [regexp -all -inline -line {^ \S+$} $annotation] {
  set driver [string trim $driver]
  set pin [get_pins -quiet $driver]
  if { $pin eq "" } {
    set pin [get_ports -quiet $driver]
  }
  if { $pin eq "" } {
    lappend unannotated $driver
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { ![get_property $load is_hierarchical] } {
      lappend unannotated $driver
      break
    }
  }
}
item { [llength $unannotated] == 0 } \
  [string trim "$name: [llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 3]"]

# ======================================================================
# Constraints
# ======================================================================

set sdc $handoff/$level/$level.$mode.sdc
if { [info exists ::env(LOAD_SDC)] && $::env(LOAD_SDC) ne "" } {
  set sdc $::env(LOAD_SDC)
}
set reading [captured { read_sdc $sdc }]
set sdc_warnings [warnings sdc $reading]
item { $sdc_warnings == 0 } "$name: $sdc_warnings warnings reading [file tail $sdc]"

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ======================================================================
# Slack
# ======================================================================

foreach {check side} {setup max hold min} {
  set slack [expr { [sta::worst_slack_cmd $side] * 1e12 }]
  set total [expr { [sta::total_negative_slack_cmd $side] * 1e12 }]
  puts [format "slack %s %s %s %s: worst %.1f ps, total negative %.1f ps%s" \
          $level $mode $corner $check $slack $total [expr { $slack < 0 ? ", violated" : "" }]]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $out_dir/${level}_${mode}_${corner}_$check.rpt
}

set unconstrained [captured { check_setup -verbose -unconstrained_endpoints }]
set endpoints [lmap line [regexp -all -inline -line {^\s+\S+$} $unconstrained] { string trim $line }]
puts [string trim "note  $name: [llength $endpoints] unconstrained endpoints [lrange $endpoints 0 3]"]

# Verdict
if { $failures > 0 } {
  puts "handoff $name: $failures failed"
  exit 1
}
puts "handoff $name: all passed"
