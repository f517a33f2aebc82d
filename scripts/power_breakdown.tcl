# ======================================================================
# power_breakdown.tcl
# Power of one level by instance, clock domain and tree
# ======================================================================

set step    $::env(POWER_STEP)
set level   $::env(POWER_LEVEL)
set out_dir $::env(POWER_OUT)

file mkdir $out_dir

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# ======================================================================
# Netlist and parasitics
# ======================================================================
# The kit's LEF has no via resistance, so it is taken from the platform's
# wire values before extraction, as for the hand-off.

if { $step eq "views" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$level.v
  puts "power views of $level: $out_dir/$level.v, $out_dir/$level.spef from $::env(POWER_DEF)"
  exit 0
}

if { $step ne "power" } {
  error "unknown step $step"
}

read_spef $::env(POWER_SPEF)

# The constraints source the sign-off helper by an absolute path, and
# the rest by paths from the repository's root.
set here [pwd]
cd $::env(POWER_ROOT)
read_sdc $::env(POWER_SDC)
cd $here
set_propagated_clock [all_clocks]

# ======================================================================
# Cell kinds
# ======================================================================

proc kind_of { master } {
  switch -regexp -- $master {
    {^(TAPCELL|FILLER|DECAP)}         { return physical }
    {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}    { return register }
    {^ICG}                            { return gate }
    {^(BUF|HB)}                       { return buffer }
    {^INV}                            { return inverter }
    {^(fakeram|trk_lane)}             { return macro }
    default                           { return comb }
  }
}

set instances [get_cells *]
foreach inst $instances {
  set name [get_full_name $inst]
  set master($name) [get_property $inst ref_name]
  set kind($name)   [kind_of $master($name)]
}

# ======================================================================
# Clock network
# ======================================================================
# Each clock is traced from its port through buffers, inverters and
# clock gates to its sinks. A divider gate's output starts the generated
# clock that the constraints define there, and every other gate keeps
# the clock of its input.

set generated_at [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $clock is_generated] } {
      dict set generated_at [get_full_name $source] [get_name $clock]
    }
  }
}

array set net_domain {}
array set cell_domain {}
array set sink_domain {}
array set sink_pin {}
set other_loads {}

proc output_nets { inst } {
  set nets {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend nets $net
    }
  }
  return $nets
}

proc trace_clock { root_net domain } {
  global net_domain cell_domain sink_domain sink_pin other_loads kind generated_at
  set queue [list [list $root_net $domain]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net domain
    set net_name [get_full_name $net]
    if { [info exists net_domain($net_name)] } {
      continue
    }
    set net_domain($net_name) $domain
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst      [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      set pin_name  [get_property $pin lib_pin_name]
      switch $kind($inst_name) {
        buffer - inverter {
          set cell_domain($inst_name) $domain
          foreach next [output_nets $inst] {
            lappend queue [list $next $domain]
          }
        }
        gate {
          if { $pin_name ne "CLK" } {
            lappend other_loads [get_full_name $pin]
            continue
          }
          set cell_domain($inst_name) $domain
          foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            set out_domain $domain
            if { [dict exists $generated_at [get_full_name $out]] } {
              set out_domain [dict get $generated_at [get_full_name $out]]
            }
            set next [get_nets -quiet -of_objects $out]
            if { $next ne "" } {
              lappend queue [list $next $out_domain]
            }
          }
        }
        register {
          if { $pin_name eq "CLK" } {
            set sink_domain($inst_name) $domain
            set sink_pin($inst_name) $pin
          } else {
            lappend other_loads [get_full_name $pin]
          }
        }
        macro {
          set sink_domain($inst_name) $domain
          set sink_pin($inst_name) $pin
        }
        default {
          lappend other_loads [get_full_name $pin]
        }
      }
    }
  }
}

foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    set root [get_nets -quiet [get_full_name $source]]
    if { $root eq "" } {
      error "no net at the source [get_full_name $source] of [get_name $clock]"
    }
    trace_clock $root [get_name $clock]
  }
}

set clock_nets [array names net_domain]
puts "clock network of $level: [llength $clock_nets] nets, [array size cell_domain] cells,\
  [array size sink_domain] sinks, [llength $other_loads] other loads"

# Domain summary: sinks, cells, capacitance and insertion at this corner
proc net_capacitance { net_name } {
  with_output_to_variable report [list report_net -digits 5 $net_name]
  set number {[0-9]+(?:\.[0-9]+)?(?:[eE][+-]?[0-9]+)?}
  set values {}
  foreach part {Total Wire} {
    if { ![regexp "$part capacitance: ($number)(?:-($number))?" $report -> low high] } {
      error "no capacitance in the report of net $net_name: $report"
    }
    if { $high eq "" } {
      set high $low
    }
    lappend values [expr { ($low + $high) / 2.0 }]
  }
  return $values
}

# Insertion at a sink is the mean of its early and late arrival of its own
# clock's rising edge, so that the derates drop out.
proc sink_arrival { pin clock } {
  with_output_to_variable report [list report_arrival -digits 2 $pin]
  set number {[0-9]+(?:\.[0-9]+)?}
  if { ![regexp "\\($clock \\^\\) r ($number):($number)" $report -> early late] } {
    error "no arrival of $clock at [get_full_name $pin]: $report"
  }
  return [expr { ($early + $late) / 2.0 }]
}

set stream [open $out_dir/clock_tree.tsv w]
puts $stream "# clock tree of $level"
puts $stream "net\tdomain\tcapacitance_ff\twire_ff"
foreach net_name [lsort $clock_nets] {
  puts $stream [format "%s\t%s\t%.4f\t%.4f" $net_name $net_domain($net_name) {*}[net_capacitance $net_name]]
}
puts $stream "cell\tdomain\tmaster"
foreach inst_name [lsort [array names cell_domain]] {
  puts $stream [format "%s\t%s\t%s" $inst_name $cell_domain($inst_name) $master($inst_name)]
}
puts $stream "clock\tsinks\tearliest_ps\tlatest_ps"
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  set sinks 0
  set arrivals {}
  foreach inst_name [array names sink_domain] {
    if { $sink_domain($inst_name) ne $clock } {
      continue
    }
    incr sinks
    if { $master($inst_name) ne "trk_lane" } {
      lappend arrivals [sink_arrival $sink_pin($inst_name) $clock]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no sink of $clock has an arrival"
  }
  puts $stream [format "%s\t%d\t%.1f\t%.1f" $clock $sinks \
                  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts $stream "other loads\t[llength $other_loads]"
foreach pin $other_loads {
  puts $stream "other\t$pin"
}
puts $stream "end of clock tree"
close $stream

# ======================================================================
# Activity
# ======================================================================
# Each activity file holds one line per net of the simulated level:
# name, transitions per second, share of the time at 1. Every pin of a
# net takes the net's activity, the clock nets included. A pin
# counts as annotated only where the timer reports that activity back,
# since it drops what is set behind a macro's clock-to-output arc.

# The clocks are taken out once the tree is written, so that every clock
# net takes its simulated activity like any other net. With the macro
# views' clock-to-output arcs made combinational, a clock would reach
# through them into the data nets behind.
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]

# Densities are given in transitions per nanosecond. With the kit's
# picosecond unit the activity command takes no density at all.
set_cmd_units -time ns

proc read_activity { path } {
  global activity
  array unset activity
  set stream [open $path r]
  while { [gets $stream line] >= 0 } {
    if { [string index $line 0] eq "#" } {
      continue
    }
    set fields [split $line "\t"]
    if { [llength $fields] != 3 } {
      error "$path: unreadable line: $line"
    }
    lassign $fields name density duty
    set activity($name) [list [expr { $density * 1e-9 }] $duty]
  }
  close $stream
}

proc annotate { path } {
  global activity net_domain
  read_activity $path
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if { [info exists activity($name)] && [llength $pins] } {
      lassign $activity($name) density duty
      set_power_activity -pins $pins -density $density -duty $duty
    }
  }
  set missing 0
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if { [get_property $port direction] ne "input" || [info exists net_domain($name)] } {
      continue
    }
    if { [info exists activity($name)] } {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    } else {
      incr missing
    }
  }
  set annotated 0
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [lindex [get_property $pin activity] 2] in {user clock} } {
        incr annotated
      } else {
        incr missing
      }
    }
  }
  return [list $annotated $missing]
}

# Data pins are held still while the clock nets keep their activity, so
# that a register's internal power is what its clock pin alone draws.
proc hold_data { } {
  global activity net_domain
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if { [info exists net_domain([get_full_name $net])] || ![info exists activity($name)] } {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if { [llength $pins] } {
      set_power_activity -pins $pins -density 0.0 -duty [lindex $activity($name) 1]
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if { [get_property $port direction] eq "input" && ![info exists net_domain($name)] &&
         [info exists activity($name)] } {
      set_power_activity -input_ports $port -density 0.0 -duty [lindex $activity($name) 1]
    }
  }
}

# ======================================================================
# Power by instance
# ======================================================================
# The first activity file is the level's own run, written instance by
# instance. The others, the same level's other instances in the block,
# are summed by kind.

set scene [sta::cmd_scene]
set leaf_instances {}
foreach inst $instances {
  set name [get_full_name $inst]
  if { $kind($name) ne "physical" } {
    lappend leaf_instances $inst
  }
}

set first 1
set summary [open $out_dir/scopes.tsv w]
puts $summary "scope\tkind\tinternal_w\tswitching_w\tleakage_w"
foreach {scope path} $::env(POWER_ACTIVITY) {
  lassign [annotate $path] annotated missing
  set share [expr { 100.0 * $annotated / max(1, $annotated + $missing) }]
  puts [format "activity of %s from %s: %d pins annotated, %d not (%.2f%%)" \
          $scope $path $annotated $missing $share]
  if { $share < 99.0 } {
    error "activity of $scope covers only [format %.2f $share]% of the pins"
  }

  array unset sums
  foreach inst $leaf_instances {
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set power($name) [list $internal $switching $leakage]
    set group $kind($name)
    if { [info exists cell_domain($name)] && $group ne "gate" } {
      set group tree
    }
    if { ![info exists sums($group)] } {
      set sums($group) {0.0 0.0 0.0}
    }
    set sums($group) [lmap a $sums($group) b [list $internal $switching $leakage] { expr { $a + $b } }]
  }
  foreach group [lsort [array names sums]] {
    puts $summary [format "%s\t%s\t%.6e\t%.6e\t%.6e" $scope $group {*}$sums($group)]
  }

  if { $first } {
    hold_data
    set stream [open $out_dir/instances.tsv w]
    puts $stream "# power of $level, activity of $scope"
    puts $stream "instance\tmaster\tkind\tdomain\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
    foreach inst $leaf_instances {
      set name [get_full_name $inst]
      set group $kind($name)
      set clock_name -
      if { [info exists cell_domain($name)] } {
        if { $group ne "gate" } {
          set group tree
        }
        set clock_name $cell_domain($name)
      } elseif { [info exists sink_domain($name)] } {
        set clock_name $sink_domain($name)
      }
      set clock_pin -
      if { $group in {register gate} } {
        set clock_pin [format %.6e [lindex [sta::instance_power $inst $scene] 0]]
      }
      puts $stream [format "%s\t%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%s" [string map {\\ {}} $name] \
                      $master($name) $group $clock_name {*}$power($name) $clock_pin]
    }
    puts $stream "end of [llength $leaf_instances] instances"
    close $stream
    set first 0
  }
}
puts $summary "end of scopes"
close $summary
puts "power of $level: [llength $leaf_instances] instances, $out_dir/instances.tsv"
