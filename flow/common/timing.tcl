# ======================================================================
# timing.tcl
# Slow-corner slack by clock
# ======================================================================

# Worst slack (positive where all paths meet), total negative slack and
# the number of failing endpoints.
proc timing_summary { paths } {
  set wns     1e30
  set tns     0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
    set wns [expr { min($wns, $slack) }]
  }
  if { [llength $paths] == 0 } {
    set wns 0.0
  }
  return [list $wns $tns $failing]
}

# Setup WNS and TNS for each capturing clock, first over all endpoints
# and then over register-to-register paths alone, followed by the worst
# path of each kind.
proc timing_report_clocks { file_name } {
  set corner [sta::find_corner slow]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]

  set stream [open $file_name w]
  foreach {title from to} [list "all endpoints" {} {} "register to register" [all_registers] [all_registers]] {
    puts $stream [format "%-10s %10s %12s %10s   %s" clock "ws (ps)" "tns (ps)" failing $title]
    foreach clock $clocks {
      set limits {}
      if { $from ne "" } {
        set limits [list -from $from -to $to]
      }
      set paths [find_timing_paths {*}$limits -path_group $clock -path_delay max -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1]
      puts $stream [format "%-10s %10.1f %12.1f %10d" $clock {*}[timing_summary $paths]]
    }
    puts $stream ""
  }
  close $stream

  foreach clock $clocks {
    foreach limits [list {} [list -from [all_registers] -to [all_registers]]] {
      set stream [open $file_name a]
      puts $stream "\n=== $clock [expr { $limits eq {} ? {all endpoints} : {register to register} }]"
      close $stream
      report_checks {*}$limits -path_group $clock -path_delay max -corner slow \
        -group_path_count 1 -fields {fanout} -digits 1 >> $file_name
    }
  }
}
