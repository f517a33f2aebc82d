# ======================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ======================================================================

source [file join [file dirname [info script]] .. flow common scan.tcl]

set level      $::env(CHECK_LEVEL)
set failures   0

proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts [format "pass  %s" $message]
  } else {
    puts [format "FAIL  %s" $message]
    incr failures
  }
}

# ======================================================================
# Targets
# ======================================================================

set targets [dict create \
  trk_lane   {utilization {0.56 0.70} aspect 1.135 max_layer M6 min_layer M2 core_chains 3 \
              ring_chains 1 supply_layers {M1 M2 M5 M6}} \
  cicely_trk {max_layer M7 min_layer M2 core_chains 2 ring_chains 1 channel_limit 12.0 \
              supply_layers {M1 M2 M5 M6 M7 M8 M9}}]
set target [dict get $targets $level]

# ======================================================================
# Flow settings
# ======================================================================

set settings [dict create]
set config [open $::env(CHECK_CONFIG) r]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

check { [dict get $settings MAX_ROUTING_LAYER] eq [dict get $target max_layer] } \
  "top routing layer [dict get $settings MAX_ROUTING_LAYER] is [dict get $target max_layer]"
check { [dict get $settings MIN_ROUTING_LAYER] eq [dict get $target min_layer] } \
  "bottom routing layer [dict get $settings MIN_ROUTING_LAYER] is [dict get $target min_layer]"
check { [dict get $settings SCAN_CHAINS_CORE] == [dict get $target core_chains] &&
        [dict get $settings SCAN_CHAINS_RING] == [dict get $target ring_chains] } \
  "chain counts in the settings are [dict get $target core_chains] core and [dict get $target ring_chains] ring"

# ======================================================================
# Layout
# ======================================================================

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_side { bterm } {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box xMin] <= [$die xMin] } { return west }
  return inside
}

proc pin_center_x { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

set sides      [dict create]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  regsub {\[[0-9]+\]$} [$bterm getName] "" base
  dict set sides $base [pin_side $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set top_number [string range [dict get $target max_layer] 1 end]
check { [llength [lmap layer $pin_layers { expr { [string range $layer 1 end] > $top_number ? $layer : [continue] } }]] == 0 } \
  "signal pins on $pin_layers, none above [dict get $target max_layer]"

if { $level eq "trk_lane" } {
  set wanted [dict create]
  foreach base [dict keys $sides] {
    dict set wanted $base north
  }
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  check { abs([pin_center_x clk_core] - $middle) <= 2 * $dbu } "clk_core within 2 um of the north edge's middle"
} else {
  set wanted [dict create \
    sample_l1 west sample_l2 west sample_strobe west epoch_strobe west \
    dump_tdata east dump_tvalid east dump_tlast east dump_tready east \
    ring_in_data north ring_in_valid north ring_out_data north ring_out_valid north \
    clk_ring north rst_ring_n north clk_core south rst_core_n south \
    div_phase south scan_en south scan_mode south scan_in south scan_out south]
  check { [pin_center_x clk_core] - [$die xMin] <= 10 * $dbu } "clk_core within 10 um of the southwest corner"
}
foreach base [lsort [dict keys $sides]] {
  check { [dict exists $wanted $base] && [dict get $sides $base] eq [dict get $wanted $base] } \
    "pins $base on the [dict get $sides $base] edge"
}

# ----------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_width  [um [expr { [$core xMax] - [$core xMin] }]]
set core_height [um [expr { [$core yMax] - [$core yMin] }]]
set core_area   [expr { $core_width * $core_height }]
set die_width   [um [expr { [$die xMax] - [$die xMin] }]]
set die_height  [um [expr { [$die yMax] - [$die yMin] }]]

if { $level eq "trk_lane" } {
  lassign [dict get $target utilization] low high
  set utilization [expr { $cell_area / $core_area }]
  check { $utilization >= $low && $utilization <= $high } \
    [format "utilization %.3f within %.2f to %.2f" $utilization $low $high]
  set aspect [expr { $core_height / $core_width }]
  check { abs($aspect / [dict get $target aspect] - 1) <= 0.02 } \
    [format "core aspect %.3f within 2%% of %.3f" $aspect [dict get $target aspect]]
} else {
  set ratio [expr { $die_width / $die_height }]
  check { abs($ratio - 2.0) <= 0.01 } [format "die %.1f x %.1f um at %.3f to 1" $die_width $die_height $ratio]
}

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# No row may run under a macro or within a micron of it
foreach inst $macros {
  set box [$inst getBBox]
  set keepout $dbu
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout &&
         [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout } {
      incr crossing
    }
  }
  check { $crossing == 0 } "no row within 1 um of [$inst getName]"
}

if { $level eq "cicely_trk" } {
  set lanes {}
  set srams {}
  foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
      trk_lane       { lappend lanes $inst }
      fakeram_256x64 { lappend srams $inst }
    }
  }
  check { [llength $lanes] == 8 && [llength $srams] == 4 } "eight lanes and four SRAMs placed"

  set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
  foreach inst $lanes {
    regexp {u_lane([0-7])} [$inst getName] -> k
    set box    [$inst getBBox]
    set row    [expr { [um [$box yMin]] < [um [$die yMax]] / 2 ? "south" : "north" }]
    set expect [expr { $k < 4 ? "south R0" : "north MX" }]
    check { "$row [$inst getOrient]" eq $expect } "[$inst getName] in the $row row as [$inst getOrient]"
    dict set lane_x $k [um [$box xMin]]
    dict set lane_box $k $box
  }
  foreach k {1 2 3 5 6 7} {
    set gap [expr { [dict get $lane_x $k] - [um [[dict get $lane_box [expr { $k - 1 }]] xMax]] }]
    check { $gap > 0 && $gap <= [dict get $target channel_limit] } \
      [format "channel west of u_lane%d is %.2f um" $k $gap]
  }
  set center [expr { [um [[dict get $lane_box 4] yMin]] - [um [[dict get $lane_box 0] yMax]] }]
  check { $center > 0 && $center <= [dict get $target channel_limit] } \
    [format "central channel is %.2f um" $center]

  set sram_boxes {}
  foreach inst $srams {
    check { [$inst getOrient] eq "R0" } "[$inst getName] as R0, pins facing west"
    check { [um [[$inst getBBox] xMin]] > [um [[dict get $lane_box 3] xMax]] } "[$inst getName] in the east strip"
    lappend sram_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
  set sram_boxes [lsort -integer -index 0 $sram_boxes]
  for { set i 1 } { $i < [llength $sram_boxes] } { incr i } {
    set gap [um [expr { [lindex $sram_boxes $i 0] - [lindex $sram_boxes [expr { $i - 1 }] 1] }]]
    check { abs($gap - 4.0) <= 0.1 } [format "SRAM gap %d is %.2f um" $i $gap]
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port, across the buffers that the flow puts beside the ports.
# Every scan flop must lie on exactly one chain.
proc chain_reader { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc past_buffers { net } {
  for { set step 0 } { $step < 8 } { incr step } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next eq "NULL" } {
      return $net
    }
    set net $next
  }
  return $net
}

set flops   [scan_flops]
set visited [dict create]
set chains  [expr { [dict get $target core_chains] + [dict get $target ring_chains] }]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ends   0
  while { $net ne "NULL" } {
    set flop [chain_reader $net]
    if { $flop eq "NULL" } {
      set net  [past_buffers $net]
      set ends [expr { [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0 }]
      break
    }
    if { [dict exists $visited [$flop getName]] } {
      break
    }
    dict set visited [$flop getName] $chain
    lappend clocks [scan_clock_port [$flop findITerm CLK]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  set expected [expr { $chain < [dict get $target core_chains] ? "clk_core" : "clk_ring" }]
  check { $ends } "chain $chain ends on scan_out\[$chain\]"
  check { [lsort -unique $clocks] eq $expected } "chain $chain holds $length flops of $expected alone"
}
check { [dict size $visited] == [llength $flops] } \
  "[dict size $visited] of [llength $flops] scan flops on a chain"

set core_lengths [lrange $lengths 0 [expr { [dict get $target core_chains] - 1 }]]
check { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1 } \
  "core chains balanced ($core_lengths)"

set synchronizers 0
set plain_flops   {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [scan_is_sync_first_stage [$inst getName]] } {
    incr synchronizers
    check { [scan_is_plain_flop $master_name] } "[$inst getName] stays a plain flop"
  } elseif { [regexp {^(DFF|SDF)} $master_name] && ![scan_is_scan_flop $master_name] } {
    lappend plain_flops [$inst getName]
  }
}
check { $synchronizers > 0 } "$synchronizers synchronizer first stages found"
check { [llength $plain_flops] == 0 } "no other flop left without scan ([lrange $plain_flops 0 4])"

set enable_readers 0
foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [scan_is_repeater [$iterm getInst]] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      set net "NULL"
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if { $net ne "NULL" && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] scan_en] >= 0 } {
    incr enable_readers
  }
}
check { $enable_readers == [llength $flops] } "$enable_readers of [llength $flops] SE pins reach scan_en through buffers"

# ----------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------

# Rails and straps only, since via stacks leave short pads on the
# layers between them

set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set length [expr { max([$box getDX], [$box getDY]) }]
      if { ![$box isVia] && $length >= 2 * $dbu } {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check { $supply_layers eq [lsort [dict get $target supply_layers]] } "supply straps on $supply_layers"

# ======================================================================
# Verdict
# ======================================================================

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
