# ======================================================================
# pin_order.tcl
# Pin order by edge from a final DEF
# ======================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PIN_LEFS) {
  read_lef $lef
}
read_def $::env(PIN_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]

# A block placed mirrored about the x axis (MX) swaps its north and south
# edges and counts its west and east positions from the other end.
set mirror [expr { [info exists ::env(PIN_MIRROR)] ? $::env(PIN_MIRROR) : "" }]
if { $mirror ni {"" MX} } {
  error "PIN_MIRROR is '$mirror', and only MX is written"
}

# Position along the edge, from the west end of a north or south edge and
# from the south end of a west or east edge
proc edge_position { edge x y } {
  return [expr { $edge in {south north} ? $x : $y }]
}

set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set distances [list $y south [expr { $height - $y }] north $x west [expr { $width - $x }] east]
      set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      lappend pins [list $edge [edge_position $edge $x $y] [$bterm getName] \
                      [[$box getTechLayer] getName] $x $y]
    }
  }
}

# ======================================================================
# Table
# ======================================================================

set stream [open $::env(PIN_ORDER) w]
puts $stream [format "# %s, die %.3f x %.3f um, positions in um" [$block getName] $width $height]
set head [format "%-24s %-6s %-6s %10s %10s %10s" pin side layer position "x" "y"]
if { $mirror ne "" } {
  append head [format "  %-9s %11s" "$mirror side" "$mirror position"]
}
puts $stream $head

# Edges counterclockwise from the south
set ranked [lmap pin $pins { linsert $pin 0 [lsearch {south east north west} [lindex $pin 0]] }]
foreach pin [lmap pin [lsort -integer -index 0 [lsort -real -index 2 $ranked]] { lrange $pin 1 end }] {
  lassign $pin edge position name layer x y
  set line [format "%-24s %-6s %-6s %10.3f %10.3f %10.3f" $name $edge $layer $position $x $y]
  if { $mirror eq "MX" } {
    set mirrored_edge [string map {north south south north} $edge]
    set mirrored_y    [expr { $height - $y }]
    append line [format "  %-9s %11.3f" $mirrored_edge [edge_position $mirrored_edge $x $mirrored_y]]
  }
  puts $stream $line
}
close $stream

puts "pin order of [$block getName]: [llength $pins] pin shapes in $::env(PIN_ORDER)"
