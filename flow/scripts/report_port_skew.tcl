set level $::env(LEVEL)
set odb $::env(ODB)
set corner $::env(CORNER)
set spef $::env(SPEF)
set report $::env(REPORT)
set excluded $::env(EXCLUDED_PORTS)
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
  global failures lines report level corner
  note "port skew $level $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {[llength $failures] ? 1 : 0}]
}

note "port registers of $level at $corner, database $odb"
set block_libraries {}
if {$level eq "cre_top"} {
  set block_libraries [list $::env(BLOCK_VIEWS)/cre_slice_$corner.lib]
}
foreach path [concat [list $odb flow/sdc/$level.func.sdc] $block_libraries] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {[llength $failures]} {
  finish
}

read_db $odb
foreach library [concat [corner_libraries $corner] $macro_libraries $block_libraries] {
  read_liberty $library
}
set block [ord::get_db_block]

# A register is behind the clock tree when a buffer or an inverter stands between it and
# the clock port. Clock gates are passed through.
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $master_name]} {
      incr depth
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}

set registers 0
set behind_tree 0
set depths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
    continue
  }
  incr registers
  set depth [tree_depth [$inst findITerm CLK]]
  if {$depth > 0} {
    incr behind_tree
  }
  dict incr depths $depth
}
if {!$registers} {
  fail "no registers in $odb"
  finish
}
set tree_share [expr {double($behind_tree) / $registers}]
note [format "clock tree: %d of %d registers behind a clock buffer (%.1f%%), depths %s" \
  $behind_tree $registers [expr {100 * $tree_share}] [lsort -integer -stride 2 -index 0 $depths]]
if {$tree_share < 0.95} {
  fail "clocks are ideal: $odb has no clock tree, so skew and insertion delay are not measured"
  finish
}

set ::clock_tree_built 1
source flow/scripts/rc.tcl
read_sdc flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
  note "parasitics: estimated from placement, no SPEF given"
} else {
  set spef_file [string map [list "{corner}" $corner] $spef]
  if {![file readable $spef_file]} {
    fail "cannot read $spef_file"
    finish
  }
  read_spef $spef_file
  note "parasitics: $spef_file"
}

# clock arrival at the active edge of every register, macros aside
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

set register_pins {}
set means {}
set limits {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
      fail "no arrival of $clock_name at [get_full_name $pin]"
      continue
    }
    dict set register_pins [get_full_name $pin] [list $clock_name $value]
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} {
    fail "$clock_name reaches no register"
    continue
  }
  dict set means $clock_name [expr {$sum / $count}]
  dict set limits $clock_name [expr {max(0.05 * $period, 30.0)}]
  note [format "%s: period %.1f ps, %d registers, mean insertion delay %.1f ps, limit %.1f ps from the mean (5%% of the period or 30 ps, the larger)" \
    $clock_name $period $count [dict get $means $clock_name] [dict get $limits $clock_name]]
}
if {![dict size $means]} {
  finish
}

# the edge of each port
proc port_edge {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  }
  return east
}

# Registers that capture an input or launch an output: the first registers on the port's
# paths, through any logic. Ports with logic before their registers are listed.
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set logic {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $input} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[regexp {^(SDF|DFF|DLL|DHL)} $master_name]} {
        lappend registers [$inst getName]
        continue
      }
      if {[$master isBlock] || [string match ICG* $master_name]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} $master_name]} {
        lappend logic $master_name
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $logic]]
}

set groups {}
set skipped {}
set with_logic {}
set constant {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {$base in $excluded} {
    dict set skipped $base 1
    continue
  }
  set edge [port_edge $name]
  if {$edge eq ""} {
    fail "port $name has no placed pin"
    continue
  }
  lassign [port_registers $bterm] registers logic
  if {![llength $registers]} {
    dict set constant $name [join $logic ", "]
    continue
  }
  if {[llength $logic]} {
    dict set with_logic $name [join $logic ", "]
  }
  foreach register $registers {
    set pin [get_full_name [get_pins $register/CLK]]
    if {![dict exists $register_pins $pin]} {
      fail "no clock arrival at $pin, the register of $name"
      continue
    }
    dict set groups "$edge [lindex [dict get $register_pins $pin] 0]" $pin 1
  }
}
if {[dict size $with_logic]} {
  note "[dict size $with_logic] ports pass logic before their registers:"
  dict for {name cells} $with_logic {
    note "  $name through $cells"
  }
}
if {[dict size $constant]} {
  note "[dict size $constant] ports have no register: [lsort [dict keys $constant]]"
}
note "not port registers: the registers behind [lsort [dict keys $skipped]]"
foreach key [lsort [dict keys $groups]] {
  lassign $key edge clock_name
  set mean [dict get $means $clock_name]
  set values {}
  set worst_pin ""
  set worst 0.0
  foreach pin [dict keys [dict get $groups $key]] {
    set value [lindex [dict get $register_pins $pin] 1]
    lappend values $value
    if {abs($value - $mean) >= abs($worst)} {
      set worst [expr {$value - $mean}]
      set worst_pin $pin
    }
  }
  set edge_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set text [format "%s edge, %s: %d port registers, insertion delay %.1f to %.1f ps (mean %.1f), worst %+.1f ps from the tree's mean at %s" \
    $edge $clock_name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $edge_mean $worst $worst_pin]
  if {abs($worst) > [dict get $limits $clock_name]} {
    fail $text
  } else {
    note $text
  }
}
if {![dict size $groups]} {
  fail "no port registers found"
}

finish
