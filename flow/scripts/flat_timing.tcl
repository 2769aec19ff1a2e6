set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set report $::env(FLAT_REPORT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
source flow/scripts/libraries.tcl
set failures {}
set lines {}

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc fail {text} {
  global failures
  lappend failures $text
  note "FAIL $text"
}

proc finish {} {
  global failures lines report mode corner
  note "flat timing $mode $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {[llength $failures] ? 1 : 0}]
}

note "flat timing of cre_top, mode $mode, corner $corner"
note "netlists $top_netlist and $slice_netlist"
foreach path [list $top_netlist $slice_netlist flow/sdc/cre_top.$mode.sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {[llength $failures]} {
  finish
}

# One session times one mode at one corner, so that no figure mixes corners.
foreach library [concat [corner_libraries $corner] $macro_libraries] {
  read_liberty $library
}

# both levels, the slice as its own netlist in each copy
read_verilog $slice_netlist
read_verilog $top_netlist
link_design cre_top
set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "cre_slice"} {
    lappend slices [get_full_name $cell]
  }
}
note "slice instances: [lsort $slices]"
if {[llength $slices] != 4} {
  fail "[llength $slices] slice instances, not 4"
}

# The parasitics come first, then the constraints, then the parasitics once more: the constraints'
# port budgets count from the mean clock arrival that they measure as they are read, which needs
# the parasitics, and the timer keeps each net's reduced model from that measurement, which the
# constraints' later set_load does not reach (as sign-off reads them).
proc read_parasitics {} {
  global top_spef slice_spef corner slices
  if {$top_spef eq "" || $slice_spef eq ""} {
    fail "parasitics: no SPEF given, so nets carry their pin loads only and no wire delay"
    return 0
  }
  set top_file [string map [list "{corner}" $corner] $top_spef]
  set slice_file [string map [list "{corner}" $corner] $slice_spef]
  if {![file readable $top_file] || ![file readable $slice_file]} {
    fail "parasitics: cannot read $top_file or $slice_file"
    return 0
  }
  read_spef $top_file
  foreach instance $slices {
    read_spef -path $instance $slice_file
  }
  return 1
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set parasitics_read [read_parasitics]
read_sdc flow/sdc/cre_top.$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  note "clocks: propagated"
} else {
  note "clocks: ideal, since this netlist has no clock tree"
}
if {$parasitics_read && [read_parasitics]} {
  note "parasitics: [string map [list "{corner}" $corner] $top_spef], and [string map [list "{corner}" $corner] $slice_spef] in each slice, read before and after the constraints"
}

# A report that cannot be read counts as a failure, and so does its command's error.
proc report_text {command} {
  set failed [catch {sta::redirect_string_begin; uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# setup and hold
foreach {check side} {setup max hold min} {
  if {[catch {report_text "report_worst_slack -$side -digits 1"} text]} {
    fail "$check: $text"
    continue
  }
  if {![regexp {worst slack\s+(?:max\s+|min\s+)?(-?[0-9.]+|INF)} $text -> slack]} {
    fail "$check: unparsed report: [string trim $text]"
    continue
  }
  if {[catch {report_text "report_tns -$side -digits 1"} text] || ![regexp {tns\s+(?:max\s+|min\s+)?(-?[0-9.]+)} $text -> tns]} {
    fail "$check: unparsed total: [string trim $text]"
    continue
  }
  if {$slack eq "INF"} {
    fail "$check: no constrained path"
  } elseif {$slack < 0} {
    fail "$check: worst slack $slack ps, total $tns ps"
  } else {
    note "$check: worst slack $slack ps"
  }
}

# worst endpoints
foreach side {max min} {
  if {[catch {report_text "report_checks -path_delay $side -format end -group_path_count 3 -digits 1"} text]} {
    fail "paths $side: $text"
    continue
  }
  note [string trimright $text]
}

finish
