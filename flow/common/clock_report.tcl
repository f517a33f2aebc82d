# ======================================================================
# clock_report.tcl
# Clock latency, skew and worst slack by corner
# ======================================================================

proc clock_worst_slack { corner delay } {
  set paths [find_timing_paths -path_delay $delay -corner [sta::find_corner $corner] \
               -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst 1e30
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Insertion of each clock at its registers, midway between early and
# late arrival, with macros and clock gates left out, and at the clock
# pins of hardened blocks. The constraints' arrival procedure measures it,
# the same one that places their port budgets.
proc clock_write_insertion { stream } {
  if { [info commands ::clock_arrival::sinks] eq "" } {
    source /opt/signoff/sdc.tcl
  }
  set ::clock_tree_built 1
  puts $stream [format "\n%-10s %-8s %8s %8s %8s %8s   %s" clock corner min max mean skew "registers (ps)"]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set least [tcl::mathfunc::min {*}$times]
      set most  [tcl::mathfunc::max {*}$times]
      set mean  [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts $stream [format "%-10s %-8s %8.1f %8.1f %8.1f %8.1f   %d" $clock $corner $least $most \
                      $mean [expr { $most - $least }] [llength $times]]
    }
  }

  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x64" } {
      lappend block_pins [$inst getName]/clk_core
    }
  }
  if { [llength $block_pins] == 0 } {
    return
  }
  puts $stream [format "\n%-10s %-8s %8s %8s   %s" pin corner early late "block clock pins (ps)"]
  foreach corner {slow fast} {
    foreach pin $block_pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
      if { [regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
        puts $stream [format "%-20s %-8s %8.1f %8.1f" $pin $corner $early $late]
      }
    }
  }
}

proc clock_write_report { file_name } {
  set stream [open $file_name w]
  puts $stream "clock tree of $::env(DESIGN_NAME)"
  close $stream
  report_design_area >> $file_name
  set stream [open $file_name a]
  clock_write_insertion $stream
  close $stream

  foreach corner {slow fast} {
    set stream [open $file_name a]
    puts $stream "\n=== corner $corner"
    puts $stream [format "%-14s %10.1f ps" "worst setup" [clock_worst_slack $corner max]]
    puts $stream [format "%-14s %10.1f ps" "worst hold" [clock_worst_slack $corner min]]
    close $stream
    report_clock_latency -corner $corner -digits 1 >> $file_name
    report_clock_skew -setup -corner $corner -digits 1 >> $file_name
    report_clock_skew -hold -corner $corner -digits 1 >> $file_name
  }
}
