# One clock tree in each strip, for a level that sets clock_strip_trees (the top).
#
# The top has no horizontal routing layer over its slices (they use M1 to M6 and the top's M8
# is for power only). A tree built over all of the top's registers at once puts its H-tree
# centre and upper buffers in the slice row, in the channels between the slices, and its
# horizontal branches cross the slices where the global router finds no capacity at all
# (runs/top-route.rst). Here the clock port's loads are split by strip before the tree is
# built: the registers and clock gates above the middle of the slice row form the north net,
# driven by a buffer beside the clock port; those below form the south net, driven from the
# end of a trunk of buffers that runs down the channel west of the first slice. The tree
# builder, tracing the clock from its port through these buffers as it traces through clock
# gates, then builds each strip's tree inside its strip. (Naming the two nets with
# clock_tree_synthesis -clk_nets instead left the clock gates' own nets without a tree and the
# registers without the constraints' clock.)
#
# The south tree starts later than the north tree by the trunk's delay. Once both trees stand,
# the earlier tree's root gets buffers in front of it until the means of the two strips'
# registers are within one buffer's delay (balance_strip_trees).
#
# Uses from cts.tcl: net_driver, add_clock_buffer. Settings: clock_port, strip_trunk_x (um),
# strip_trunk_segment (um), strip_trunk_buffer, strip_pad_delay (ps), strip_trunk_to_middle.

# Channel trees
# Loads that the placement put in the channels between the slices widen a strip's sink region
# into the slice row. The builder then puts branch points of the strip's H-tree inside the
# slices and moves them to the channels beside them: on place-43-top the south tree's branches
# went up to 187 um high in the channel between slices 1 and 2 and back across slice 2, and the
# links' ingress registers were clocked 300 ps after the mean at SS. With strip_channel_trees,
# each channel's loads in each half of the slice row get a net of their own, driven by a buffer
# at the channel's mouth in their strip and fed from the net ahead of the strip's root, so that
# their tree stays in the channel. Those registers then stand early, and the leaf balancing pads
# them.

# the middle of the slice row, from the hardened blocks' outlines
proc slice_row_middle {} {
  set low inf
  set high -inf
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set box [$inst getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  if {$low == inf} {
    error "strip trees: no hardened block on the level"
  }
  return [list $low $high [expr {($low + $high) / 2}]]
}

# the mean x of the loads' instances
proc loads_middle_x {iterms} {
  set sum 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# Without this the builder's root stands at the middle of a strip's loads, up to 200 um from
# the trunk's end on one unbuffered wire (134 ps of slew at SS on the first pass).
proc trunk_east {master prefix feed from_x y to_x} {
  global strip_trunk_segment strip_trunk_to_middle
  if {![info exists strip_trunk_to_middle] || !$strip_trunk_to_middle} {
    return $feed
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {int(ceil(($to_x - $from_x) / double($strip_trunk_segment * $dbu)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set feed [add_clock_buffer $master ${prefix}_$step $feed $x $y]
  }
  return $feed
}

proc split_clock_by_strip {} {
  global clock_port strip_trunk_x strip_trunk_segment strip_trunk_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [set port_net [$bterm getNet]] eq "NULL"} {
    error "strip trees: no net on port $clock_port"
  }
  set master [[ord::get_db] findMaster $strip_trunk_buffer]
  if {$master eq "NULL"} {
    error "strip trees: no master $strip_trunk_buffer"
  }
  lassign [slice_row_middle] row_low row_high middle
  global strip_channel_trees
  set channels [expr {[info exists strip_channel_trees] && $strip_channel_trees}]
  set edges [channel_edges]
  set north {}
  set south {}
  set channel_loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {$y > $middle ? "north" : "south"}]
    if {$channels && $y > $row_low && $y < $row_high} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict lappend channel_loads [list $strip [channel_of $x $edges]] $iterm
    } else {
      lappend $strip $iterm
    }
  }
  lassign [$bterm getBBox] found
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set trunk_x [expr {round($strip_trunk_x * $dbu)}]

  # north: one buffer beside the port, then east to the middle of the strip's loads
  foreach iterm $north {
    $iterm disconnect
  }
  set north_net [add_clock_buffer $master strip_north_root $port_net $trunk_x $port_y]
  set north_net [trunk_east $master strip_north_trunk $north_net $trunk_x $port_y [loads_middle_x $north]]
  foreach iterm $north {
    $iterm connect $north_net
  }

  # south: a trunk down the channel to just below the slice row
  set end_y [expr {$row_low - round($strip_trunk_segment * $dbu / 10)}]
  set steps [expr {int(ceil(($port_y - $end_y) / double($strip_trunk_segment * $dbu)))}]
  set feed $port_net
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$port_y + ($end_y - $port_y) * $step / double($steps)}]
    set feed [add_clock_buffer $master strip_south_trunk_$step $feed $trunk_x $y]
  }
  set feed [trunk_east $master strip_south_east $feed $trunk_x $end_y [loads_middle_x $south]]
  foreach iterm $south {
    $iterm disconnect
    $iterm connect $feed
  }
  puts [format "strip trees: %d loads north, %d south (slice row %.2f to %.2f um), south trunk of %d buffers" \
    [llength $north] [llength $south] [expr {$row_low / double($dbu)}] [expr {$row_high / double($dbu)}] $steps]

  # channels: a buffer at each channel's mouth, fed from the net ahead of its strip's root
  set feeds [dict create north [net_driver_input $north_net] south [net_driver_input $feed]]
  dict for {key iterms} $channel_loads {
    lassign $key strip gap
    set x [expr {([lindex $edges [expr {2 * $gap}]] + [lindex $edges [expr {2 * $gap + 1}]]) / 2}]
    set y [expr {$strip eq "north" ? $row_high + $dbu : $row_low - $dbu}]
    foreach iterm $iterms {
      $iterm disconnect
    }
    set net [add_clock_buffer $master strip_${strip}_channel_$gap [dict get $feeds $strip] $x $y]
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "strip trees: %d loads in the %s half of channel %d, fed at (%.1f, %.1f) um" [llength $iterms] \
      $strip $gap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return [list [$north_net getName] [$feed getName]]
}

# the x edges of the gaps between the hardened blocks, the die's edges included, in pairs
proc channel_edges {} {
  set block [ord::get_db_block]
  set edges [list 0 [[$block getDieArea] xMax]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set box [$inst getBBox]
      lappend edges [$box xMin] [$box xMax]
    }
  }
  return [lsort -integer $edges]
}

# the gap that holds x, or the nearest one
proc channel_of {x edges} {
  set best 0
  set distance inf
  for {set gap 0} {2 * $gap + 1 < [llength $edges]} {incr gap} {
    set low [lindex $edges [expr {2 * $gap}]]
    set high [lindex $edges [expr {2 * $gap + 1}]]
    set d [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$d < $distance} {
      set distance $d
      set best $gap
    }
  }
  return $best
}

# the input net of the buffer that drives a net
proc net_driver_input {net} {
  return [[[[net_driver $net] getInst] findITerm A] getNet]
}

# mean register latency of each strip at a corner, in ps
proc strip_means {clock corner middle} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum(north) 0.0
  set sum(south) 0.0
  set count(north) 0
  set count(south) 0
  dict for {pin by_corner} $registers {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set strip [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
    set sum($strip) [expr {$sum($strip) + [dict get $by_corner $corner] * 1e12}]
    incr count($strip)
  }
  if {!$count(north) || !$count(south)} {
    error "strip trees: a strip without registers ($count(north) north, $count(south) south)"
  }
  return [list [expr {$sum(north) / $count(north)}] [expr {$sum(south) / $count(south)}]]
}

# pads the earlier strip's root until the strips' means are within one pad of each other
proc balance_strip_trees {clock corner roots} {
  global strip_trunk_buffer strip_pad_delay
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $strip_trunk_buffer]
  lassign [slice_row_middle] row_low row_high middle
  lassign $roots north_name south_name
  set index 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    lassign [strip_means $clock $corner $middle] north south
    puts [format "strip trees: pass %d, north mean %.1f ps, south mean %.1f ps" $pass $north $south]
    set gap [expr {$south - $north}]
    set count [expr {int(round(abs($gap) / $strip_pad_delay))}]
    if {$count < 1} {
      break
    }
    # the buffer that drives the earlier strip's net
    set net [$block findNet [expr {$gap > 0 ? $north_name : $south_name}]]
    set driver [net_driver $net]
    set input [[$driver getInst] findITerm A]
    lassign [[$driver getInst] getLocation] x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set feed [$input getNet]
      $input disconnect
      $input connect [add_clock_buffer $master strip_pad_$index $feed $x $y]
      incr index
    }
  }
}
