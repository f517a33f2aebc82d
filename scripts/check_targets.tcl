# ======================================================================
# check_targets.tcl
# Layout targets that sign-off leaves unmeasured
# ======================================================================

set level     $::env(TARGET_LEVEL)
set stage     $::env(TARGET_STAGE)
set platform  $::env(PLATFORM_DIR)
set failures  0

proc item { condition text } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures level stage
  if { $failures > 0 } {
    puts "targets $level $stage: $failures failed"
    exit 1
  }
  puts "targets $level $stage: all passed"
  exit 0
}

# ======================================================================
# Targets
# ======================================================================

set lane_utilization     0.58
set utilization_margin   0.005
set channel_limit_um     12.0
set slvt_limit           0.35
set outline_ratio        2.0
set outline_margin       0.01
set lane_top_layer       6
set power_layers         {M8 M9}

# ======================================================================
# Layout
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TARGET_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "layout $::env(TARGET_DEF)"

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc physical_only { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ======================================================================
# Lane utilization
# ======================================================================
# Measured on the floorplan, where the core holds the scan netlist alone
# and no tree or repair buffer yet.

if { $stage eq "floorplan" } {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![physical_only $master] } {
      set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { $cell_area / $core_area }]
  item { abs($utilization - $lane_utilization) <= $utilization_margin } \
    [format "lane utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core), target %.0f%%" \
       [expr { 100 * $utilization }] $cell_area $core_area [expr { 100 * $lane_utilization }]]
}

# ======================================================================
# Threshold share
# ======================================================================
# The lane's counts are written for the top, which adds eight of them.

if { $stage eq "layout" } {
  set cells 0
  set slvt  0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [physical_only $master] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  item { $cells > 0 && $slvt <= $slvt_limit * $cells } \
    [format "%s SLVT share %.1f%% (%d of %d cells), limit %.0f%%" \
       $level [expr { 100.0 * $slvt / max($cells, 1) }] $slvt $cells [expr { 100 * $slvt_limit }]]

  # Lane counts for the top
  if { $level eq "trk_lane" } {
    set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
    puts [format "note  lane cells fill %.1f%% of the core in this layout" [expr { 100 * $cell_area / $core_area }]]
    set stream [open $::env(TARGET_LANE_COUNTS) w]
    puts $stream "$cells $slvt"
    close $stream
  } else {
    set stream [open $::env(TARGET_LANE_COUNTS) r]
    lassign [read $stream] lane_cells lane_slvt
    close $stream
    set all_cells [expr { $cells + 8 * $lane_cells }]
    set all_slvt  [expr { $slvt + 8 * $lane_slvt }]
    item { $all_slvt <= $slvt_limit * $all_cells } \
      [format "block SLVT share %.1f%% (%d of %d cells, eight lanes and the top), limit %.0f%%" \
         [expr { 100.0 * $all_slvt / $all_cells }] $all_slvt $all_cells [expr { 100 * $slvt_limit }]]
  }
}

# ======================================================================
# Hold buffers on the accumulator-to-shadow paths
# ======================================================================
# The fan-in of each shadow register's D pin is traced back to the
# registers that launch it. Hold repair names its buffers holdN. The
# limit is one buffer of the smallest kind on each of the 1,152 paths
# (67 um2).

set shadow_hold_limit_um2 67.0

proc register_master { master } {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
}

if { $level eq "trk_lane" && $stage eq "layout" } {
  set shadow_paths 0
  set from_accumulator 0
  set with_hold 0
  set hold_buffers [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {bank_shadow_[iq]} [$inst getName]] || ![register_master [[$inst getMaster] getName]] } {
      continue
    }
    incr shadow_paths
    set queue [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    set held 0
    set accumulator 0
    while { [llength $queue] > 0 } {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if { [register_master [$master getName]] } {
          if { [regexp {tap_acc|bank_acc} [$driver getName]] } {
            set accumulator 1
          }
          continue
        }
        if { [regexp {^hold[0-9]+$} [$driver getName]] } {
          set held 1
          dict set hold_buffers [$driver getName] [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend queue [$input getNet]
          }
        }
      }
    }
    incr with_hold $held
    incr from_accumulator $accumulator
  }
  set hold_area 0.0
  dict for {name area} $hold_buffers {
    set hold_area [expr { $hold_area + $area }]
  }
  item { $shadow_paths == 1152 && $from_accumulator == 1152 } \
    [format "shadow registers %d, %d of them fed from the accumulators, expected 1152" $shadow_paths $from_accumulator]
  item { $hold_area <= $shadow_hold_limit_um2 } \
    [format "hold buffers on the accumulator-to-shadow paths %d (%.2f um2) on %d paths, limit %.0f um2" \
       [dict size $hold_buffers] $hold_area $with_hold $shadow_hold_limit_um2]
}

if { $level ne "cicely_trk" } {
  finish
}

# ======================================================================
# Outline
# ======================================================================

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio      [expr { $die_width / $die_height }]
item { abs($ratio / $outline_ratio - 1) <= $outline_margin } \
  [format "outline %.1f x %.1f um, %.3f to 1, target 2 to 1" $die_width $die_height $ratio]

# ======================================================================
# Lane rows
# ======================================================================
# Lanes 0 to 3 form the south row and 4 to 7 the north row, each from
# west to east, so a lane's row and column follow from its number.

set lanes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "trk_lane" && [regexp {^u_lane([0-9]+)$} [$inst getName] -> k] } {
    dict set lanes $k [$inst getBBox]
  }
}
item { [lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7} } \
  "eight lanes placed ([lsort -integer [dict keys $lanes]])"

if { [dict size $lanes] == 8 } {
  set south_bottoms [lsort -unique [lmap k {0 1 2 3} { [dict get $lanes $k] yMin }]]
  set north_bottoms [lsort -unique [lmap k {4 5 6 7} { [dict get $lanes $k] yMin }]]
  set west_edges    [lmap k {0 1 2 3 4 5 6 7} { [dict get $lanes $k] xMin }]
  set row_order     [expr { [lindex $west_edges 0] < [lindex $west_edges 1] &&
                            [lindex $west_edges 1] < [lindex $west_edges 2] &&
                            [lindex $west_edges 2] < [lindex $west_edges 3] &&
                            [lindex $west_edges 4] < [lindex $west_edges 5] &&
                            [lindex $west_edges 5] < [lindex $west_edges 6] &&
                            [lindex $west_edges 6] < [lindex $west_edges 7] }]
  item { [llength $south_bottoms] == 1 && [llength $north_bottoms] == 1 &&
         $north_bottoms > $south_bottoms && $row_order } \
    "lanes in two rows of four, south row at y [lmap y $south_bottoms { format %.2f [um $y] }] um,\
 north row at y [lmap y $north_bottoms { format %.2f [um $y] }] um"

  # ====================================================================
  # Channels
  # ====================================================================

  # Between neighbours in a row
  foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set gap [um [expr { [[dict get $lanes $east] xMin] - [[dict get $lanes $west] xMax] }]]
    item { $gap > 0 && $gap <= $channel_limit_um } \
      [format "channel between u_lane%d and u_lane%d %.2f um, limit %.0f um" $west $east $gap $channel_limit_um]
  }
  # Central channel, column by column
  foreach {south north} {0 4 1 5 2 6 3 7} {
    set gap [um [expr { [[dict get $lanes $north] yMin] - [[dict get $lanes $south] yMax] }]]
    item { $gap > 0 && $gap <= $channel_limit_um } \
      [format "channel between u_lane%d and u_lane%d %.2f um, limit %.0f um" $south $north $gap $channel_limit_um]
  }
}

# ======================================================================
# Layers
# ======================================================================
# Sign-off bounds the signal and supply layers of each level. What it
# leaves is whether M8 and M9 carry the grid, and whether the lane's
# abstract keeps its pins and blockages on M1 to M6, clear of the top's
# M7.

# Supply straps on M8 and M9
set strap_length [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in $power_layers } {
        dict incr strap_length "[$net getName] $layer" [expr { max([$box getDX], [$box getDY]) }]
      }
    }
  }
}
foreach layer $power_layers {
  foreach supply {VDD VSS} {
    set length 0.0
    if { [dict exists $strap_length "$supply $layer"] } {
      set length [um [dict get $strap_length "$supply $layer"]]
    }
    item { $length > 0 } [format "%s straps on %s, %.0f um" $supply $layer $length]
  }
}

# Lane abstract layers
set lane_master [[ord::get_db] findMaster trk_lane]
set lane_layers {}
set lane_boxes [$lane_master getObstructions]
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend lane_boxes {*}[$mpin getGeometry]
  }
}
foreach box $lane_boxes {
  set layer [$box getTechLayer]
  if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
    lappend lane_layers [$layer getName]
  }
}
set lane_layers [lsort -unique $lane_layers]
set above [lmap layer $lane_layers {
  expr { [regexp {^M([0-9]+)$} $layer -> number] && $number > $lane_top_layer ? $layer : [continue] }
}]
item { [llength $lane_layers] > 0 && [llength $above] == 0 } \
  "lane abstract pins and blockages on [join $lane_layers {, }], none above M$lane_top_layer"

finish
