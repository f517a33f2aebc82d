# ======================================================================
# place_timing.tcl
# Timing after the placement repair stage
# ======================================================================

source [file join [file dirname [info script]] timing.tcl]

estimate_parasitics -placement

# Scan enable tree
# scan_en is held by case analysis in the flow's constraints, so timing
# repair sizes the scan enable tree freely and may leave a weak inverter
# on a long branch, whose slew sign-off then judges with the extracted
# wires. Where REPAIR_SCAN_ENABLE is 1, every inverter or buffer of the
# tree below size 3 is given size 3 or 4.
if { [info exists ::env(REPAIR_SCAN_ENABLE)] && $::env(REPAIR_SCAN_ENABLE) == 1 } {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set pending [list [[$block findBTerm scan_en] getNet]]
  set resized 0
  while { [llength $pending] > 0 } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(INV|BUF)x[0-9]+f?_(ASAP7_75t_[RLS]+)$} $master -> kind flavor] } {
        continue
      }
      lappend pending [[$inst findITerm Y] getNet]
      if { [regexp {^(INVx1|INVx2|BUFx2)_} $master] } {
        set size   [expr { $kind eq "INV" ? "INVx3" : "BUFx4" }]
        $inst swapMaster [$db findMaster ${size}_$flavor]
        incr resized
      }
    }
  }
  utl::info FLW 9711 "Scan enable tree: $resized weak inverters and buffers resized."
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

timing_report_clocks $::env(LEVEL_BUILD)/reports/place_repair_timing.rpt
