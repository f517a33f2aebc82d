# ======================================================================
# eco.tcl
# Functional ECO session on the routed top
# ======================================================================

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/../../common/scan.tcl
source $eco_dir/../../common/clock_report.tcl
source $eco_dir/plan.tcl
source $eco_dir/hookup.tcl

set ::eco_removed {}

# ----------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(ECO_SETTINGS)] } {
  source $::env(ECO_SETTINGS)
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

set start_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} } {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
                                           [$inst getLocation] [$inst getOrient]]
  }
}
set start_pins  [dict create]
set start_wires [dict create]
foreach net [eco_signal_nets] {
  dict set start_pins  [$net getName] [eco_net_pins $net]
  dict set start_wires [$net getName] [eco_wire_key $net]
}

# ----------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------

log_cmd remove_fillers
log_cmd global_route -start_incremental

set plan    [eco_read_plan $::env(ECO_PLAN)]
set created [eco_create_cells $plan]
set nets    [eco_plan_nets $plan]
eco_connect_pins $plan $nets
set seeds   [eco_reconnect_endpoints $plan $nets]
lappend seeds {*}[eco_remove_registers $plan]
eco_sweep $seeds
global_connect

utl::info FLW 9831 "Plan: [dict size $created] cells to create, [llength [dict get $plan endpoint]] endpoints\
  and [llength [dict get $plan remove]] register to remove; [llength $::eco_removed] cells removed."

# ----------------------------------------------------------------------
# Place, clock and stitch
# ----------------------------------------------------------------------

eco_place_cells [dict keys $created] 40
set rehomed [eco_rehome_loads $plan $nets [dict keys $created]]
utl::info FLW 9836 "$rehomed new loads read their start signal behind its buffers."

set registers {}
set scan_new  {}
dict for {inst entry} $created {
  lassign $entry role clock
  if { $role eq "register" } {
    lappend registers $inst $clock
    if { [scan_is_scan_flop [[$inst getMaster] getName]] } {
      lappend scan_new $inst
    }
  }
}
set leaves  [eco_hook_clocks $registers]
set enables [eco_hook_scan_enable $scan_new $::env(SCAN_ENABLE_FANOUT)]
set links   [eco_stitch $scan_new]
global_connect

# Port budgets count from the mean register arrival, which the new flops
# shift, and the crossing bounds collect their endpoints from the
# registers that stand, so the constraints are read only now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

eco_lock_start $start_cells
log_cmd detailed_placement
check_placement -verbose
log_cmd global_route -end_incremental

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
utl::info FLW 9832 "After the edit: setup [format %.1f [clock_worst_slack slow max]] ps,\
  hold [format %.1f [clock_worst_slack fast min]] ps on global routes."

# Start nets whose pins are as they were, and start cells with no pin on
# a changed net, are dont_touch during repair. Left free, the repair also
# buffered and sized start paths far from the edit.
set changed [eco_changed_nets $start_pins]
set fenced  {}
foreach net [eco_signal_nets] {
  if { ![dict exists $changed [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend fenced $net
  }
}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst isDoNotTouch] } {
    continue
  }
  set near 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]] } {
      set near 1
    }
  }
  if { !$near } {
    $inst setDoNotTouch 1
    lappend fenced $inst
  }
}

log_cmd global_route -start_incremental
repair_design_helper
repair_timing_helper
eco_lock_start $start_cells
log_cmd detailed_placement
check_placement -verbose

foreach object $fenced {
  $object setDoNotTouch 0
}

# The incremental sessions take the wires off the nets whose pins they
# change. A net changed outside them loses its wires here.
set changed [eco_changed_nets $start_pins]
set unwired 0
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [dict exists $start_wires $name] && [dict get $start_wires $name] ne "" } {
    incr unwired
  }
}
log_cmd global_route -end_incremental

dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $entry 1] eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -global_routing
utl::info FLW 9833 "After repair: setup [format %.1f [clock_worst_slack slow max]] ps,\
  hold [format %.1f [clock_worst_slack fast min]] ps on global routes."

# ----------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------

set before_route [dict create]
foreach net [eco_signal_nets] {
  dict set before_route [$net getName] [eco_wire_key $net]
}

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 9834 "The ECO leaves nets unrouted."
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

set added   0
set resized 0
set moved   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master status location orient
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
  }
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    lappend moved $name
  }
}
set removed 0
dict for {name entry} $start_cells {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}

set routed   0
set rerouted 0
set new_nets 0
foreach net [eco_signal_nets] {
  set name [$net getName]
  set key  [eco_wire_key $net]
  if { ![dict exists $start_pins $name] } {
    incr new_nets
  }
  if { ![dict exists $before_route $name] || [dict get $before_route $name] ne $key } {
    incr routed
  }
  if { ![dict exists $start_wires $name] || [dict get $start_wires $name] ne $key } {
    incr rerouted
  }
}
dict for {name key} $start_wires {
  if { $key ne "" && [$block findNet $name] eq "NULL" } {
    incr rerouted
  }
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup_slack [clock_worst_slack slow max]
set hold_slack  [expr { min([clock_worst_slack slow min], [clock_worst_slack fast min]) }]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set roles [dict create gate 0 tie 0 register 0]
foreach entry [dict get $plan cell] {
  dict incr roles [lindex $entry 0]
}

set stream [open $::env(LEVEL_BUILD)/reports/eco_changes.rpt w]
puts $stream "ECO of $::env(DESIGN_NAME) on $::env(ECO_START_ODB)"
puts $stream "plan $::env(ECO_PLAN)\n"
puts $stream [format "%-38s %8s" plan count]
puts $stream [format "%-38s %8d" "  gates to create" [dict get $roles gate]]
puts $stream [format "%-38s %8d" "  tie cells to create" [dict get $roles tie]]
puts $stream [format "%-38s %8d" "  registers to create" [dict get $roles register]]
puts $stream [format "%-38s %8d" "  endpoints to reconnect" [llength [dict get $plan endpoint]]]
puts $stream [format "%-38s %8d" "  registers to remove" [llength [dict get $plan remove]]]
puts $stream [format "\n%-38s %8s" stage count]
puts $stream [format "%-38s %8d" "  cells removed by the edit" [llength $::eco_removed]]
puts $stream [format "%-38s %8d" "  new loads moved behind buffers" $rehomed]
puts $stream [format "%-38s %8d" "  cells added" $added]
puts $stream [format "%-38s %8d" "  cells removed" $removed]
puts $stream [format "%-38s %8d" "  cells resized" $resized]
puts $stream [format "%-38s %8d" "  cells moved" [llength $moved]]
puts $stream [format "%-38s %8d" "  new nets" $new_nets]
puts $stream [format "%-38s %8d" "  nets whose wires were destroyed" $unwired]
puts $stream [format "%-38s %8d" "  nets the router touched" $routed]
puts $stream [format "%-38s %8d" "  nets whose wires differ from the start" $rerouted]
puts $stream [format "%-38s %8.1f" "  setup slack, slow corner (ps)" $setup_slack]
puts $stream [format "%-38s %8.1f" "  hold slack, both corners (ps)" $hold_slack]
puts $stream "\nstart cells moved"
foreach name $moved {
  puts $stream "  $name"
}
puts $stream "\nclock leaves of new flops"
dict for {net insts} $leaves {
  puts $stream [format "  %-44s %4d" $net [llength $insts]]
}
puts $stream "\nscan enable leaves of new flops"
dict for {net insts} $enables {
  puts $stream [format "  %-44s %4d" $net [llength $insts]]
}
puts $stream "\nnew scan flops, each ahead of a start flop of its clock"
foreach link $links {
  puts $stream "  [join $link {  }]"
}
puts $stream "\ncells removed by the edit"
foreach name $::eco_removed {
  puts $stream "  $name"
}
close $stream

utl::info FLW 9835 "ECO: $added cells added, $removed removed, $resized resized, [llength $moved] moved;\
  wires of $unwired nets destroyed, $routed nets routed; setup [format %.1f $setup_slack] ps,\
  hold [format %.1f $hold_slack] ps."

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
