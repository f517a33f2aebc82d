# ======================================================================
# picture_region.tcl
# Layout picture of the cells an ECO added
# ======================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------
# Region around the added cells
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set start_names {}
# Names are compared without the escapes that DEF puts before brackets
# and dollars.
set def_file [open $::env(PICTURE_START_DEF)]
while { [gets $def_file line] >= 0 } {
  if { [regexp {^\s+- (\S+) } $line -> name] } {
    dict set start_names [string map {\\ {}} $name] 1
  }
}
close $def_file

# Fill, decap and tap cells are left out, and the region spans the added
# cells from the 1st to the 99th percentile in each direction, so that a
# lone clock or scan buffer far away does not shrink the picture.
set added {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $start_names [string map {\\ {}} $name]] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
    continue
  }
  lappend added $name
  set box [$inst getBBox]
  lappend xs [expr { [$box xMin] / $units }]
  lappend ys [expr { [$box yMin] / $units }]
}
if { [llength $added] == 0 } {
  error "no cell of [file tail $::env(PICTURE_DEF)] is missing from the start"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr { int(0.01 * [llength $xs]) }]
set high [expr { int(0.99 * [llength $xs]) }]
set x_min [lindex $xs $low]
set x_max [lindex $xs $high]
set y_min [lindex $ys $low]
set y_max [lindex $ys $high]
set margin 5.0
set area [list [expr { $x_min - $margin }] [expr { $y_min - $margin }] \
               [expr { $x_max + $margin }] [expr { $y_max + $margin }]]
puts "added cells [llength $added], region $area um"

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Signal wires are hidden so that the highlighted cells show. Display
# controls act only inside the GUI, which runs offscreen here.
set resolution [expr { ([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_PIXELS) }]
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach name $added {
    select -type Inst -name $name -highlight 0
  }
  save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
} false
