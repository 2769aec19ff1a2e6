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

# Latencies of the registers' clock pins at each corner, the port registers against the mean,
# which the port budgets count from, and the macros' clock pins. A hardened block's own
# registers are clocked later than its pin by the insertion delay that its view gives.
proc report_clock_tree {corners file} {
  global async_resets
  set handle [open $file w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

  set resets {}
  foreach {port clock} $async_resets {
    lappend resets $port
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [concat $resets scan_en test_mode]} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[$path_end pin] instance]]/CLK 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[lindex [[$path_end path] pins] 0] instance]]/CLK 1
  }

  foreach corner $corners {
    dict for {clock registers} $latencies {
      set times {}
      set port_times {}
      dict for {pin by_corner} $registers {
        set time [dict get $by_corner $corner]
        lappend times $time
        if {[dict exists $port_registers [get_full_name $pin]]} {
          lappend port_times $time
        }
      }
      set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set minimum [tcl::mathfunc::min {*}$times]
      set maximum [tcl::mathfunc::max {*}$times]
      set label [expr {$clock eq "core_clk" ? "" : "$clock "}]
      puts $handle "$corner ${label}registers [llength $times] latency min [ps $minimum] mean [ps $mean($clock)] max [ps $maximum] skew [ps [expr {$maximum - $minimum}]]"
      if {[llength $port_times]} {
        set early [expr {[tcl::mathfunc::min {*}$port_times] - $mean($clock)}]
        set late [expr {[tcl::mathfunc::max {*}$port_times] - $mean($clock)}]
        puts $handle "$corner ${label}port registers [llength $port_times] from the mean [ps $early] to [ps $late]"
      }
    }

    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals core_clk $corner]} {
        puts $handle "$corner [get_full_name $pin] not clocked"
        continue
      }
      set arrival [dict get $arrivals core_clk $corner]
      set line "$corner [get_full_name $pin] [ps $arrival] ([ps [expr {$arrival - $mean(core_clk)}]] from the mean)"
      set insertion [block_insertion [[$inst getMaster] getName] clk $corner]
      if {[llength $insertion]} {
        lassign $insertion early late
        append line ", inside [ps [expr {$arrival + $early - $mean(core_clk)}]] to [ps [expr {$arrival + $late - $mean(core_clk)}]] from the mean"
      }
      puts $handle $line
    }
  }
  close $handle
  set handle [open $file r]
  puts -nonewline [read $handle]
  close $handle
}

# The min and max clock tree path of a block's clock pin in its view at one corner, in seconds,
# or nothing for a macro without such a view. OpenSTA keeps these arcs for the tree builder only.
proc block_insertion {master pin corner} {
  if {![info exists ::env(BLOCK_LIBS)]} {
    return {}
  }
  foreach file [block_libraries $corner] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text $cell]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
    set scale [dict get {ps 1e-12 ns 1e-9} $unit]
    set result {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
      if {![regexp $pattern $body -> value]} {
        return {}
      }
      lappend result [expr {$value * $scale}]
    }
    return $result
  }
  return {}
}
