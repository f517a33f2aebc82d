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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list [expr { $y - [$die yMin] }] south [expr { [$die yMax] - $y }] north \
                       [expr { $x - [$die xMin] }] west [expr { [$die xMax] - $x }] east]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      set along [expr { $edge in {south north} ? $x : $y }]
      lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
}

set stream [open $::env(PIN_ORDER) w]
puts $stream [format "%-6s %-24s %-6s %10s %10s" edge pin layer "x (um)" "y (um)"]
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin edge along name layer x y
  puts $stream [format "%-6s %-24s %-6s %10.3f %10.3f" $edge $name $layer $x $y]
}
close $stream
