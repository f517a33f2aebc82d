# ======================================================================
# picture.tcl
# Small layout picture from a final DEF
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

set block [ord::get_db_block]
set width [expr { double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] }]
set ::picture_resolution [expr { $width / $::env(PICTURE_PIXELS) }]

# Display controls work only inside the GUI, which runs offscreen here.
# Fill, taps and the supply straps would hide the cells and wires.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
