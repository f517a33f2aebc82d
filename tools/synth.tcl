# ======================================================================
# synth.tcl
# Synthesis of one level to mapped netlist
# ======================================================================

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir    $::env(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner, all three thresholds. The first file sets the units.
foreach vt {LVT RVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef -library $lef
}

# DFFHQx4 has no scan twin, and the rest are the kit's congestion bars.
# Scan and gate cells are placed by hand, never by mapping.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*
  ICG*
}

# ----------------------------------------------------------------------
# Sources and design rules
# ----------------------------------------------------------------------

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$sources

# Registers keep their names, count and polarity, so that the sign-off
# register check and the placement's scan swap can follow each one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(SYNTH_THREADS)

# SLVT is bounded by the specification, so its leakage is priced up.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------
# Constraints and mapping
# ----------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist -flat $out_dir/synth.v
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_design_area > $out_dir/reports/synth_area.rpt
report_results > $out_dir/reports/synth_results.rpt
report_checks -path_count 5 > $out_dir/reports/synth_paths.rpt
