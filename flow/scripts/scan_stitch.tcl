# Chains are stitched after global placement, in the order of the placed flops. Each chain
# takes one vertical strip of the core and runs through it in horizontal bands, alternating
# direction, or with scan_loops goes out from the west edge and back (loops below). The SDFH
# output is inverted, so every stage inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set band_height [expr {10 * 0.27 * $dbu}]
set scan_enable [$block findNet scan_en]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# The clock port that reaches a flop through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc serpentine {flops} {
  global band_height
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut flops into strips of the given sizes, west to east.
proc strips {flops sizes} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set result {}
  set start 0
  foreach size $sizes {
    lappend result [serpentine [lrange $sorted $start [expr {$start + $size - 1}]]]
    incr start $size
  }
  return $result
}

# Flops in columns of band_height, west to east or east to west, each column in turn upward
# and downward so that the last runs upward, towards the next band or the chain's north pins.
proc columns {flops eastward} {
  global band_height
  if {![llength $flops]} {
    return {}
  }
  set columns {}
  foreach inst $flops {
    set column [expr {int([lindex [$inst getLocation] 0] / $band_height)}]
    lappend columns [expr {$eastward ? $column : -$column}]
  }
  set last [tcl::mathfunc::max {*}$columns]
  set keyed {}
  foreach inst $flops column $columns {
    set y [lindex [$inst getLocation] 1]
    lappend keyed [list $column [expr {($last - $column) % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut flops into loops of the given sizes that start and end at the west edge. The flops below
# the middle of the core and those above it are each cut into bands by height, chain 0 taking
# the lowest band of each half. A chain runs east through its south band and back west through
# its north band, in columns, so that a band's flops in the channels between hardened blocks
# are taken on the way past.
proc loops {flops sizes} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south {}
  set north {}
  foreach inst $flops {
    set y [lindex [$inst getLocation] 1]
    if {$y < $middle} {
      lappend south [list $y $inst]
    } else {
      lappend north [list $y $inst]
    }
  }
  set south [lmap item [lsort -integer -index 0 $south] {lindex $item 1}]
  set north [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]
  set result {}
  set south_start 0
  set north_start 0
  foreach size $sizes {
    if {[llength $result] == [llength $sizes] - 1} {
      set south_size [expr {[llength $south] - $south_start}]
    } else {
      set south_size [expr {round($size * [llength $south] / double([llength $flops]))}]
    }
    set north_size [expr {$size - $south_size}]
    set outward [lrange $south $south_start [expr {$south_start + $south_size - 1}]]
    set inward [lrange $north $north_start [expr {$north_start + $north_size - 1}]]
    lappend result [concat [columns $outward 1] [columns $inward 0]]
    incr south_start $south_size
    incr north_start $north_size
  }
  return $result
}

# A chain must not end on the first stage of a synchronizer, whose only load is its
# second stage.
proc tidy_chain_end {chain} {
  global scan_never_last
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match $scan_never_last [[lindex $chain $last] getName]]} {
    set item [lindex $chain $last]
    set chain [lreplace $chain $last $last]
    set chain [linsert $chain [expr {$last - 1}] $item]
  }
  return $chain
}

proc drive_port {name net} {
  set port [port_net $name]
  set driver ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    error "scan: $name is not driven by a buffer"
  }
}

proc stitch {chain first_net port_out} {
  set previous $first_net
  foreach element $chain {
    set master_name [[$element getMaster] getName]
    if {[string match DLL* $master_name]} {
      [$element findITerm D] connect $previous
      set output [$element findITerm Q]
    } else {
      [$element findITerm SI] connect $previous
      set output [$element findITerm QN]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_[$element getName]"]
      $output connect $net
    }
    set previous $net
  }
  drive_port $port_out $previous
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
foreach domain [dict keys $domains] {
  if {$domain ni [list clk $scan_head_clock]} {
    error "scan: flops on an unknown clock ($domain)"
  }
}
set core_flops [dict get $domains clk]
set head_flops {}
if {$scan_head_clock ne "" && [dict exists $domains $scan_head_clock]} {
  set head_flops [serpentine [dict get $domains $scan_head_clock]]
}

# Chains are balanced over all flops. The last chain starts with the flops of the head
# clock, then a lockup latch on that clock, then core flops.
set total [expr {[llength $core_flops] + [llength $head_flops]}]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set sizes {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend sizes $length
}
lappend sizes [expr {[llength $core_flops] - $length * ($scan_chains - 1)}]
if {[info exists scan_loops] && $scan_loops} {
  set chains [loops $core_flops $sizes]
} else {
  set chains [strips $core_flops $sizes]
}

if {[llength $head_flops]} {
  set last_head [lindex $head_flops end]
  set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup]
  [$lockup findITerm CLK] connect [[$last_head findITerm CLK] getNet]
  lassign [$last_head getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  set last [expr {$scan_chains - 1}]
  lset chains $last [concat $head_flops [list $lockup] [lindex $chains $last]]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [tidy_chain_end [lindex $chains $chain]]
  stitch $elements [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]"
  puts "scan: chain $chain has [llength $elements] elements"
}

# Hardened levels below take their chains from the next scan ports in instance order.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst findITerm scan_in\[0\]] eq "NULL"} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "scan: cannot number [$inst getName]"
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_chains * ($index + 1) + $chain}]
    [$inst findITerm scan_in\[$chain\]] connect [port_net "scan_in\[$port\]"]
    set output [$inst findITerm scan_out\[$chain\]]
    set net [$output getNet]
    if {$net eq [port_net "scan_out\[$port\]"]} {
      continue
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]_$chain"]
      $output connect $net
    }
    drive_port "scan_out\[$port\]" $net
  }
}

# The scan enable reaches every scan flop and clock gate. It is buffered by location before
# the electrical repair, which otherwise spends minutes on a net of thousands of pins and
# leaves the long top of the tree to the port buffer. Each level gathers the pins of one
# bin, from 5.4 um bins up, three times wider at each level, until a few buffers remain.
proc buffer_by_location {net pins bin_size buffer_cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set bins {}
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" $iterm
  }
  set inputs {}
  set index 0
  dict for {bin members} $bins {
    set x_sum 0
    set y_sum 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pins $loads
set bin_size 5.4
set level 0
while {[llength $pins] > 6} {
  set pins [buffer_by_location $scan_enable $pins [expr {round($bin_size * $dbu)}] BUFx6f_ASAP7_75t_R scan_enable_$level]
  puts "scan: scan enable level $level has [llength $pins] buffers"
  set bin_size [expr {3 * $bin_size}]
  incr level
}
