set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/3_place.odb
read_corners $repair_corners
set block [ord::get_db_block]
source flow/scripts/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_constraints flow/sdc/$level.func.sdc
set_dont_use $dont_use_cells

# The tree builder puts macros on a tree of their own, balanced against the clock gates rather
# than the registers, so the SRAMs' clock pins are taken off the net here and fed from the
# register tree once it stands. A hardened block's pin is taken off as well, since the builder
# would count the slowest sink of the block's view as its insertion delay.
set sram_clock_pins {}
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [set iterm [$inst findITerm clk]] eq "NULL"} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend sram_clock_pins $iterm [$iterm getNet]
  } else {
    lappend block_clock_pins $iterm [$iterm getNet]
  }
  $iterm disconnect
}

# Clock gates of the size the settings name. Synthesis maps every gate to the kit's smallest,
# whose output slew at SS was 94 to 116 ps into one tree buffer on the first pass.
if {[info exists clock_gate_master]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set resized 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  puts "cts: $resized clock gates resized to $clock_gate_master"
}

# The tree's limit on clock-pin slew is sign-off's.
set_max_transition -clock_path $clock_max_slew [all_clocks]

# clock net helpers, used here and by strip_trees.tcl and leaf_balance.tcl
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc add_clock_buffer {master name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# A level with strips above and below a row of hardened blocks gets one tree in each strip
# (strip_trees.tcl); the procedures it uses from this file are defined first.
set tree_options {}
if {[info exists clock_strip_trees] && $clock_strip_trees} {
  source flow/scripts/strip_trees.tcl
  set strip_roots [split_clock_by_strip]
}
# Non-default rules on the clock nets, where the level's settings name a strategy.
if {[info exists cts_apply_ndr]} {
  lappend tree_options -apply_ndr $cts_apply_ndr
}

# Clock gates with few registers drive them directly. The builder otherwise puts a root and two
# leaf buffers under each of the scheduler shadow's 256 gates of four registers, whose nets were
# most of the first pass's congestion in the south strip.
if {[info exists cts_gate_min_tree_sinks]} {
  set small_gate_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks < $cts_gate_min_tree_sinks} {
      lappend small_gate_nets [string map {\\ {}} [$net getName]]
    }
  }
  puts "cts: [llength $small_gate_nets] clock gates with fewer than $cts_gate_min_tree_sinks sinks get no tree"
  set_cts_config -skip_nets $small_gate_nets
}

# Dummy loads are left out: with two corners loaded the builder finds no master for them (CTS-0118).
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load \
  {*}$tree_options

# The builder roots every gate's tree with the root buffer and balances its levels, so each of the
# scheduler shadow's 256 gates of four registers got three BUFx16f buffers, a third of the cell
# area where the second pass's detailed route failed (runs/top-route.rst). Trees under gates of
# few registers take the settings' smaller buffer. With small_gate_bypass_root the gate also drives
# the leaves itself: the root, placed midway between a shadow entry's registers about 55 um
# apart, put a second clock net across the south band for each of the 256 gates, where
# grt-18-top left 779 of its 1,029 overflow (runs/top-route.rst).
if {[info exists small_gate_sinks]} {
  set small_buffer [[ord::get_db] findMaster $small_gate_buffer]
  set resized 0
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set buffers {}
    set sinks 0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[string match BUF* [[$load getMaster] getName]]} {
            lappend buffers $load
            lappend next [[$load findITerm Y] getNet]
          } else {
            incr sinks
          }
        }
      }
      set nets $next
    }
    if {$sinks > $small_gate_sinks} {
      continue
    }
    foreach buffer $buffers {
      if {[$buffer getMaster] ne $small_buffer} {
        $buffer swapMaster $small_buffer
        incr resized
      }
    }

    # root bypass
    if {![info exists small_gate_bypass_root] || !$small_gate_bypass_root} {
      continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    set leaves {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves $iterm
      }
    }
    set all_buffers 1
    foreach iterm $leaves {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set all_buffers 0
      }
    }
    if {!$all_buffers} {
      continue
    }
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $gate_net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr bypassed
  }
  puts "cts: $resized tree buffers under gates of at most $small_gate_sinks sinks resized to $small_gate_buffer"
  puts "cts: $bypassed root buffers under such gates taken out"
}

# Tree buffers beside the hardened blocks
# The builder places its buffers at the branch points of its tree and moves those that fall inside
# a block to the nearest free place, the channel beside it. On cts-14-top the north strip's tree
# had ten buffers at x = 205 um, in the channel between slices 1 and 2 at 175 to 248 um high, each
# driving registers up to 150 um away round a slice: u_merge.g_port[0].count[0], a port register
# in the north strip at x = 100 um, was clocked 65.8 ps after its leaf buffer and 163 ps after
# the port registers' mean at SS, and its hold from result_ready[0] missed by 62.8 ps at FF with
# no room for setup. Each tree buffer that stands inside a block, and each leaf buffer beside one
# within the blocks' height with a load more than cts_pull_distance away, moves to the middle of
# its loads, or where that is inside a block, to the nearest point outside it. Leaves and the
# levels above them settle in three passes, and the balancing below starts from there. Moving
# every tree buffer beside a block so (80 buffers, cts-16-top) made the tree 150 ps deeper at SS.
proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc outside_blocks {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      set best [lindex [lsort -real -index 0 [list \
        [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
        [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
        [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]]]] 0]
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

proc pull_tree_out_of_blocks {distance} {
  set block [ord::get_db_block]
  set boxes [block_boxes]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set low [lindex $boxes 0 1]
  set high [lindex $boxes 0 3]
  foreach box $boxes {
    set low [expr {min($low, [lindex $box 1])}]
    set high [expr {max($high, [lindex $box 3])}]
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[outside_blocks $x $y $boxes 0] ne [list $x $y]} {
      lappend inside $inst
      continue
    }
    if {$y <= $low || $y >= $high} continue
    set far 0
    set leaf 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
      lassign [[$iterm getInst] getLocation] lx ly
      if {abs($lx - $x) + abs($ly - $y) > $distance * $dbu} {
        set far 1
      }
    }
    if {$leaf && $far} {
      lappend inside $inst
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach inst $inside {
      set sx 0.0
      set count 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {[info exists sy] ? $sy + $ly : double($ly)}]
        incr count
      }
      if {!$count} continue
      lassign [outside_blocks [expr {round($sx / $count)}] [expr {round($sy / $count)}] $boxes $margin] x y
      unset sy
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
  }
  puts "cts: [llength $inside] tree buffers in or beside hardened blocks moved to their loads"
}
if {[info exists cts_pull_distance]} {
  pull_tree_out_of_blocks $cts_pull_distance
}

# Leaves far from their registers
# A leaf buffer whose registers' centre stands more than cts_leaf_distance um away moves to that
# centre, or where that is inside a block, to the nearest point outside it. The builder left four
# leaves of the north strip 80 to 106 um from registers that the placement had put in the channel
# between slices 0 and 1, and their clock pins reached 146.8 ps of slew at TT.
if {[info exists cts_leaf_distance]} {
  set boxes [block_boxes]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set count 0
        break
      }
      lassign [[$iterm getInst] getLocation] lx ly
      incr sum_x $lx
      incr sum_y $ly
      incr count
    }
    if {!$count} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set distance [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
    if {$distance > $cts_leaf_distance} {
      lassign [outside_blocks $centre_x $centre_y $boxes [expr {2 * $dbu}]] x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      puts [format "cts: leaf %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance $count]
      incr moved
    }
  }
  puts "cts: $moved leaves moved to their loads"
}

# SRAM clocks
# Each SRAM gets a buffer of its own beside the leaf buffer of the register tree nearest to its
# clock pin, on a branch without a clock gate, and fed from the same net as that leaf. The SRAM
# is then clocked with the registers, and the upper levels of the tree keep their loads.

# the net at the root of a branch, or nothing behind a clock gate
proc branch_root {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set plain_tree {}
set plain_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set root [branch_root [[$inst findITerm A] getNet]]
  if {$root eq ""} {
    continue
  }
  lappend plain_tree $inst $root
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend plain_leaves $inst $root
      break
    }
  }
}

set index 0
foreach {iterm net} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance inf
  foreach {buffer root} $plain_leaves {
    if {$root ne $net} {
      continue
    }
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $buffer
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clocked from [$feed getName]"
  incr index
}

# Clock gates with a late enable
# The builder hangs each gate at the root of a subtree of its own, so that the gate's clock pin
# is reached the subtree's depth ahead of its registers. A request port's gate drives 13
# registers along 180 um of the south edge through a BUFx16f and two BUFx12f, and its clock pin
# stood 160 ps before them, so that the enable from sched_req_valid missed its setup by 37.2 ps
# at SS (cts-20-top). Each gate that cts_clone_gates names is replaced by one copy for each group
# of its registers within cts_clone_radius um, fed like an SRAM from the net of the nearest leaf
# of the plain tree, and its subtree is removed. Where that net's driver stands more than
# cts_clone_feed_distance um away, the copy takes the driver's input net instead: the collective
# registers' copies, 60 um from the driver of their leaf's net, clocked them 19 ps after the
# mean, and 37 ps before it from the level above (cts-21-top). Copies at the subtree's leaves,
# each driving registers 90 um apart, clocked them up to 98 ps after the mean.
proc compare_x {a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}

if {[info exists cts_clone_gates]} {
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $cts_clone_gates {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  set copies 0
  foreach gate $gates {
    set root [branch_root [[$gate findITerm CLK] getNet]]
    if {$root eq ""} {
      error "cts: [$gate getName] is behind another clock gate"
    }
    set buffers {}
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[string match BUF* [[$load getMaster] getName]]} {
            lappend buffers $load
            lappend next [[$load findITerm Y] getNet]
          } else {
            lappend sinks $iterm
          }
        }
      }
      set nets $next
    }
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set dbu [$block getDbUnitsPerMicron]
    set clusters {}
    foreach sink [lsort -command compare_x $sinks] {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] first_x first_y members
        if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= $cts_clone_radius * $dbu} {
          lset clusters $i 2 [concat $members [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $sink_x $sink_y [list $sink]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set sum_x 0
      set sum_y 0
      foreach sink $members {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      set nearest ""
      set distance inf
      foreach {buffer buffer_root} $plain_leaves {
        if {$buffer_root ne $root} continue
        lassign [$buffer getLocation] x y
        set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$d < $distance} {
          set distance $d
          set nearest $buffer
        }
      }
      set feed [[$nearest findITerm A] getNet]
      set driver [net_driver $feed]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > $cts_clone_feed_distance * $dbu} {
          set feed [[[$driver getInst] findITerm A] getNet]
        }
      }
      set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$copies]
      set output [odb::dbNet_create $block clock_gate_copy_$copies]
      $output setSigType CLOCK
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm CLK] connect $feed
      [$copy findITerm GCLK] connect $output
      foreach sink $members {
        $sink disconnect
        $sink connect $output
      }
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      incr copies
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    set output [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
  }
  puts "cts: [llength $gates] clock gates replaced by $copies copies beside their registers"
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
estimate_parasitics -placement

# hardened blocks
# A block's registers are clocked later than its pin by the insertion delay in its view, so the
# pin must be reached well ahead of the top's registers. Each pin gets a chain of its own, one
# buffer every segment along an L-shaped path, from the tree buffer whose input a chain would
# leave first. Buffers added at the chain's end then bring the middle of the block's insertion
# range onto the mean of the top's registers at the first repair corner.
set balance_corner [lindex $repair_corners 0]
set dbu [$block getDbUnitsPerMicron]
proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}


proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# With one tree in each strip, the earlier strip's root is padded to the other's mean first.
if {[info exists strip_roots]} {
  balance_strip_trees core_clk $balance_corner $strip_roots
  estimate_parasitics -placement
}

# Leaves clocked early are padded towards the registers' mean first (leaf_balance.tcl), where
# the level's settings ask for it, so that the blocks' chains below aim at the final mean.
if {[info exists leaf_balance_tolerance]} {
  source flow/scripts/leaf_balance.tcl
  balance_leaves core_clk $balance_corner
  estimate_parasitics -placement
}

sta::find_timing
set block_buffer [[ord::get_db] findMaster $cts_root_buffer]
set index 0
set chain_ends {}
foreach {iterm net} $block_clock_pins {
  set inst [$iterm getInst]
  set segment [expr {$block_feed_segment * $dbu}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best inf
  foreach {buffer root} $plain_tree {
    if {$root ne $net || [set arrival [pin_arrival [$buffer getName]/A $balance_corner]] eq ""} {
      continue
    }
    lassign [$buffer getLocation] x y
    set estimate [expr {$arrival + $block_feed_speed * (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$estimate < $best} {
      set best $estimate
      set tap $buffer
    }
  }

  lassign [$tap getLocation] x y
  set corner [list $x $pin_y]
  if {[inside_block {*}$corner]} {
    set corner [list $pin_x $y]
  }
  set feed [[$tap findITerm A] getNet]
  set points {}
  foreach {from to} [list [list $x $y] $corner $corner [list $pin_x $pin_y]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil($length / double($segment)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
    }
  }
  foreach point $points {
    set feed [add_clock_buffer $block_buffer block_clock_$index $feed {*}$point]
    incr index
  }
  $iterm connect $feed
  lassign [block_insertion [[$inst getMaster] getName] clk $balance_corner] early late
  lappend chain_ends $inst $iterm
  dict set targets $inst [list $early $late]
  puts "cts: [$inst getName] fed from [[[$tap findITerm A] getNet] getName] by [llength $points] buffers"
}

legalization_padding
detailed_placement

# The first pass adds half the buffers that the estimated pad delay asks for, since a chain's
# end buffers gave more than the estimate (18 buffers for 275 ps gave 334 ps on the first pass).
# Later passes count with the delay that each chain's own pads gave, and take pads off a chain
# that has overshot.
proc remove_block_pad {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match block_pad_* [[$driver getInst] getName]]} {
    return 0
  }
  set pad [$driver getInst]
  set feed [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $feed
  return 1
}

set pad_index 0
set pad_delays {}
set last_arrivals {}
set last_counts {}
for {set pass 1} {$pass <= 6 && [llength $chain_ends]} {incr pass} {
  estimate_parasitics -placement
  set mean_latency 0.0
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin by_corner} $registers {
    set mean_latency [expr {$mean_latency + [dict get $by_corner $balance_corner] * 1e12}]
  }
  set mean_latency [expr {$mean_latency / [dict size $registers]}]
  set changed 0
  foreach {inst iterm} $chain_ends {
    lassign [dict get $targets $inst] early late
    set target [expr {$mean_latency - ($early + $late) / 2 * 1e12}]
    set arrival [pin_arrival [$inst getName]/clk $balance_corner]
    set pad_delay $block_pad_delay
    if {[dict exists $last_counts $inst] && [dict get $last_counts $inst] != 0} {
      set measured [expr {($arrival - [dict get $last_arrivals $inst]) / [dict get $last_counts $inst]}]
      if {$measured > 1.0} {
        dict set pad_delays $inst $measured
      }
    }
    if {[dict exists $pad_delays $inst]} {
      set pad_delay [dict get $pad_delays $inst]
    }
    set count [expr {int(round(($target - $arrival) / $pad_delay))}]
    if {$pass == 1} {
      set count [expr {$count / 2}]
    }
    puts [format "cts: pass %d, %s pin at %.1f ps against %.1f ps, %.1f ps a pad, %+d pads" \
      $pass [$inst getName] $arrival $target $pad_delay $count]
    dict set last_arrivals $inst $arrival
    set done 0
    lassign [$iterm getAvgXY] found pin_x pin_y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set feed [$iterm getNet]
      $iterm disconnect
      $iterm connect [add_clock_buffer $block_buffer block_pad_$pad_index $feed $pin_x $pin_y]
      incr pad_index
      incr done
    }
    for {set buffer 0} {$buffer < -$count && [remove_block_pad $iterm]} {incr buffer} {
      incr done -1
    }
    dict set last_counts $inst $done
    if {$done != 0} {
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
detailed_placement

# scan chains leaf by leaf, where the level's settings ask for it
if {[info exists scan_reorder_by_leaf] && $scan_reorder_by_leaf} {
  source flow/scripts/scan_reorder.tcl
  reorder_scan_chains $scan_chains $scan_never_last $scan_reorder_stray_penalty
}
estimate_parasitics -placement

file mkdir $out_dir/reports
report_clock_tree $repair_corners $out_dir/reports/4_cts_clock_before_repair.txt
report_timing_summary $repair_corners $out_dir/reports/4_cts_timing_before_repair.txt

# setup and hold repair
# Scan enable and test mode are left free, so that shift paths get hold repair too. The hold
# buffers' delay cells are kept out of synthesis and setup repair only.
# Nets that must go round a hardened block get their way round before each repair, so
# that the repair times them at their routed length, and once more after the last.
# A level without hardened blocks has none (detour_buffer unset).
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/scripts/detour.tcl
if {![info exists detour_buffer]} {
  set detour_buffer ""
}
detour_block_crossings $detour_buffer detour_cts_a
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detour_block_crossings $detour_buffer detour_cts_b
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_reset_hold $async_resets $hold_margin $setup_margin $hold_buffer_percent $hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
# Legalization can take a repair buffer to the far side of a block, so the last detours follow
# it and their buffers are legalized in turn (two such nets stopped the global route of
# cts-19-top, whose detours came before the legalization).
if {$detour_buffer ne ""} {
  detour_block_crossings $detour_buffer detour_cts_c
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_constrained
estimate_parasitics -placement
report_clock_tree $repair_corners $out_dir/reports/4_cts_clock.txt
report_timing_summary $repair_corners $out_dir/reports/4_cts_timing.txt
report_design_area

write_db $out_dir/4_cts.odb
