# ======================================================================
# export_views.tcl
# Netlist and parasitics of one level for checks
# ======================================================================

set level     $::env(VIEW_LEVEL)
set view_dir  $::env(VIEW_DIR)
set results   $::env(VIEW_RESULTS)
set platform  $::env(PLATFORM_DIR)

# The record keeps its time while its views stay the same, so that later
# checks can tell whether their results still hold.
file mkdir $view_dir
set old_record ""
if { [file exists $view_dir/views.txt] } {
  set old_time [file mtime $view_dir/views.txt]
  set stream [open $view_dir/views.txt r]
  set old_record [read $stream]
  close $stream
}
foreach old [glob -nocomplain $view_dir/netlist.v $view_dir/*.spef $view_dir/views.txt] {
  file delete $old
}

# Newest of the files that exist
proc newest { paths } {
  set found ""
  set found_time 0
  foreach path $paths {
    if { [file exists $path] && [file mtime $path] > $found_time } {
      set found      $path
      set found_time [file mtime $path]
    }
  }
  return $found
}

proc write_record { source stamp tree parasitics def } {
  global view_dir old_record old_time
  set written [clock format [file mtime $stamp] -format {%Y-%m-%d %H:%M:%S}]
  set root [pwd]/
  if { [string first $root $source] == 0 } {
    set source [string range $source [string length $root] end]
  }
  set record [format "%-12s %s\n%-12s %s\n%-12s %s\n%-12s %s\n%-12s %s\n" \
    source $source written $written tree $tree parasitics $parasitics layout [file normalize $def]]
  set stream [open $view_dir/views.txt w]
  puts -nonewline $stream $record
  close $stream
  if { $record eq $old_record } {
    file mtime $view_dir/views.txt $old_time
  }
  puts "views of $::env(VIEW_LEVEL): $source, tree $tree, parasitics $parasitics"
}

# ======================================================================
# Sign-off results
# ======================================================================
# A sign-off run leaves the final netlist and one SPEF per corner. They
# are taken when they are at least as new as the flow's final layout.

set flow_final $results/6_final.odb
set signoff_netlist [newest [lmap dir $::env(VIEW_SIGNOFF_DIRS) { string cat $dir/layout/final.v }]]

if { $signoff_netlist ne "" &&
     (![file exists $flow_final] || [file mtime $signoff_netlist] >= [file mtime $flow_final]) } {
  set run_dir [file dirname [file dirname $signoff_netlist]]
  set slow [lindex [lsort [glob -nocomplain $run_dir/parasitics/*SS*.spef $run_dir/parasitics/*slow*.spef]] 0]
  set fast [lindex [lsort [glob -nocomplain $run_dir/parasitics/*FF*.spef $run_dir/parasitics/*fast*.spef]] 0]
  if { $slow eq "" || $fast eq "" } {
    error "$run_dir holds a final netlist but not the slow and fast parasitics"
  }
  file link -symbolic $view_dir/netlist.v [file normalize $signoff_netlist]
  file link -symbolic $view_dir/slow.spef [file normalize $slow]
  file link -symbolic $view_dir/fast.spef [file normalize $fast]
  write_record $run_dir $signoff_netlist 1 extracted $run_dir/layout/final.def
  exit 0
}

# ======================================================================
# Flow results
# ======================================================================
# The flow's final netlist and SPEF serve both corners, since the kit
# has one set of wire values.

# While the flow rewrites its final stage, the database is newer than the
# netlist and SPEF, and none of them can be taken.
if { [file exists $flow_final] } {
  foreach written [list $results/6_final.v $results/6_final.spef] {
    if { ![file exists $written] || [file mtime $written] < [file mtime $flow_final] } {
      error "$written is missing or older than $flow_final"
    }
  }

  file link -symbolic $view_dir/netlist.v [file normalize $results/6_final.v]
  file link -symbolic $view_dir/slow.spef [file normalize $results/6_final.spef]
  file link -symbolic $view_dir/fast.spef [file normalize $results/6_final.spef]
  write_record $flow_final $results/6_final.spef 1 extracted $results/6_final.def
  exit 0
}

# ======================================================================
# Latest layout
# ======================================================================

set layout [newest [glob -nocomplain $results/5_route.odb $results/4_cts.odb $results/3_6_place_repair_timing.odb]]
if { $layout eq "" } {
  error "no layout of $level in $results"
}

# Netlist
read_db $layout
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $platform/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/netlist.v

# A routed layout is extracted, a placed one estimated from placement.
set stage [file rootname [file tail $layout]]
if { $stage eq "5_route" } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/slow.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement -spef_file $view_dir/slow.spef
  set parasitics estimated
}
file copy -force $view_dir/slow.spef $view_dir/fast.spef

write_record $layout $layout [expr { $stage ne "3_6_place_repair_timing" }] $parasitics [file rootname $layout].def
