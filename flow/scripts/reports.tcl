# Stage reports, one line a figure, so that runs/ can quote them.

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc slack_summary {corner delay} {
  set worst inf
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    incr count
    set worst [expr {min($worst, $slack)}]
  }
  if {!$count} {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return [list [ps $worst] [ps $total] $count]
}

# setup and hold at each corner, then the worst paths and the electrical violators
proc report_timing_summary {corners file} {
  set handle [open $file w]
  foreach corner $corners {
    lassign [slack_summary $corner max] wns tns count
    puts $handle "$corner setup wns $wns tns $tns violating $count"
    lassign [slack_summary $corner min] wns tns count
    puts $handle "$corner hold wns $wns tns $tns violating $count"
  }
  close $handle
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  puts [join [lrange [split $text \n] 0 [expr {2 * [llength $corners] - 1}]] \n]
}

# Latencies of the registers' clock pins at each corner, the SRAMs' clock pins, and the port
# registers against the mean, which the port budgets count from.
proc report_clock_tree {corners file} {
  set handle [open $file w]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]

  set port_registers {}
  set inputs [get_ports -quiet {in_* cmd_* free_ready out_ready scan_in*}]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[$path_end pin] instance]]/CLK 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[lindex [[$path_end path] pins] 0] instance]]/CLK 1
  }

  foreach corner $corners {
    set times {}
    set port_times {}
    dict for {pin by_corner} $registers {
      set time [dict get $by_corner $corner]
      lappend times $time
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend port_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    puts $handle "$corner registers [llength $times] latency min [ps $minimum] mean [ps $mean] max [ps $maximum] skew [ps [expr {$maximum - $minimum}]]"
    set early [expr {[tcl::mathfunc::min {*}$port_times] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]
    puts $handle "$corner port registers [llength $port_times] from the mean [ps $early] to [ps $late]"
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals core_clk $corner]} {
        puts $handle "$corner [get_full_name $pin] not clocked"
        continue
      }
      set arrival [dict get $arrivals core_clk $corner]
      puts $handle "$corner [get_full_name $pin] [ps $arrival] ([ps [expr {$arrival - $mean}]] from the mean)"
    }
  }
  close $handle
  set handle [open $file r]
  puts -nonewline [read $handle]
  close $handle
}
