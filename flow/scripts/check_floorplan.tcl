source $::env(SETTINGS)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# utilization and outline
# A hardened level below counts neither as cells nor as core, so that the top is held to the
# utilization of its strips and channels.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set core_area [expr {$core_area - $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f (start %.2f, at most %.2f)" $utilization $core_utilization $max_utilization]
# An outline sized from the area starts at the given utilization. The top's outline follows
# from its slices and channels instead, so it is held to the upper bound alone.
set lowest [expr {[info exists aspect_height_to_width] ? $core_utilization - 0.01 : 0.0}]
if {$utilization < $lowest || $utilization > $max_utilization} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $lowest $max_utilization]
}
if {[info exists aspect_height_to_width]} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  set wanted $aspect_height_to_width
} else {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set wanted $aspect_width_to_height
}
puts [format "core %.3f x %.3f um, aspect %.3f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
if {abs($aspect - $wanted) > 0.01 * $wanted} {
  fail [format "core aspect %.3f, not %.2f" $aspect $wanted]
}

# keep-outs and orientation
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      fail "[$cell getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}
dict for {pattern orientation} $macro_orientation {
  set found 0
  foreach inst $macros {
    if {[$inst getName] eq $pattern || [string match *$pattern.* [$inst getName]]} {
      incr found
      if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], not $orientation"
      }
    }
  }
  if {!$found} {
    fail "no macro matches $pattern"
  }
}
puts "macros [llength $macros] checked against keep-outs of $macro_halo um"

# pin sides and layers
# The edges of each level's ports are fixed here rather than taken from the settings, so that the
# settings are held to them as well as the placed pins.
set level $::env(LEVEL)
set required_sides [dict create \
  cre_top {
    south {contrib_* sched_*}
    north {result_*}
    west {apb_* clk rst_n test_mode scan_*}
  } \
  cre_slice {
    south {in_* cmd_* free_* event_* clk rst_n test_mode scan_*}
    north {out_*}
  }]
if {![dict exists $required_sides $level]} {
  fail "no pin edges are given for $level"
  set required_sides [dict create $level {}]
}

proc sides_of {name table} {
  set sides {}
  dict for {side patterns} $table {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side ni $sides} {
        lappend sides $side
      }
    }
  }
  return $sides
}

set die [$block getDieArea]
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted [sides_of $name [dict get $required_sides $level]]
  if {[llength $wanted] != 1} {
    fail "$name has [expr {[llength $wanted] ? "the edges $wanted" : "no edge"}] in the pin edges of $level"
    continue
  }
  set set_sides [sides_of $name $pin_sides]
  if {$set_sides ne $wanted} {
    set given [expr {[llength $set_sides] > 1 ? "[join $set_sides " and "] edges" : "[expr {[llength $set_sides] ? $set_sides : "no"}] edge"}]
    fail "the settings put $name on the $given, not the $wanted edge"
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set wanted_layer [expr {$side in {south north} ? $pin_layer_horizontal_edges : $pin_layer_vertical_edges}]
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not the $wanted edge"
  } elseif {$layer ne $wanted_layer} {
    fail "$name is on $layer, not $wanted_layer"
  }
  dict incr counts $side
}
puts "pins by edge: $counts"

# supply pins and routing layers
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pdn_pin_layer} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $pdn_pin_layer"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $pdn_top_layer] getRoutingLevel]} {
        fail "[$net getName] has a strap on [$layer getName], above $pdn_top_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        fail "[$bterm getName] is above $max_routing_layer"
      }
    }
  }
}

# scan chains, traced from each scan output back to its scan input through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set in_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$net ne $head} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain is broken at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      set net [[$inst findITerm SI] getNet]
      dict set in_chain [$inst getName] $chain
      incr length
    } elseif {[string match DLL* $master_name]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $chain passes through $master_name [$inst getName]"
      break
    }
    if {$net eq "NULL"} {
      fail "chain $chain has an unconnected scan input at [$inst getName]"
      break
    }
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $in_chain [$inst getName]]} {
      fail "[$inst getName] is on no chain"
      break
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains $lengths ($scan_flops scan flops)"
if {$longest - $shortest > 0.02 * $longest} {
  fail "chains are unbalanced ($shortest to $longest)"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
