# ======================================================================
# pdn.tcl
# Top grid to M9 with lane and SRAM connections
# ======================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  4.320 -offset 1.000
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  8.640 -offset 1.000
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
# M8 carries the SRAM stack's current sideways from the last bump column,
# 30 to 50 um west of it, so its straps stand four times as dense as M9's.
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.525 -pitch 6.250 -offset 5.000
# M9 straps run under the bump columns, VDD at x = 25 um and every 50 um
# after, VSS halfway between. The offset counts from the core's edge.
set core_x [expr { double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 23.400 -pitch 50.000 \
  -offset [expr { 25.0 - $core_x }] -starts_with POWER

# Vias between the upper straps need wider cut pitches than the grid
# builder's default, which break the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# The lanes' supply pins are their M6 straps, joined by the top's M7.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells trk_lane \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The SRAMs' supply pins run on M4 across the macro, crossed here by M5
# straps. Each SRAM draws 3 mW from one spot, so M6 and M7 stand denser
# over it than in the core grid, whose M7 met each SRAM at only a few
# crossings and held most of the drop there.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.000
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.160 -offset 1.000
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 2.720 -offset 1.000
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
