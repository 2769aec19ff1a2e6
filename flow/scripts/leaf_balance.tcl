# Leaf balance after the clock tree is built, for a level that sets leaf_balance_tolerance.
#
# The tree builder balances the clock gates' branches against the ungated registers coarsely:
# at the top, registers were clocked from 76 ps before to 71 ps after their mean at the slow
# corner. A leaf here is a buffer or clock gate whose loads are all registers of one clock. A
# leaf whose registers are clocked, on average, more than the tolerance before the mean of all
# the clock's registers gets buffers in front of its input, one for every leaf_pad_delay
# missing, and a few passes bring it near the mean. Late leaves are left as they are, so the
# pass narrows the early side of the spread only.
#
# Uses from cts.tcl: net_driver, add_clock_buffer. Settings: leaf_balance_tolerance (ps),
# leaf_pad_buffer (a buffer master), leaf_pad_delay (ps), leaf_balance_passes.

proc leaf_arrivals {clock corner} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set total 0.0
  set leaves {}
  dict for {pin by_corner} $registers {
    set time [expr {[dict get $by_corner $corner] * 1e12}]
    set total [expr {$total + $time}]
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] $time
  }
  return [list [expr {$total / [dict size $registers]}] $leaves]
}

proc balance_leaves {clock corner} {
  global leaf_balance_tolerance leaf_pad_buffer leaf_pad_delay leaf_balance_passes
  set master [[ord::get_db] findMaster $leaf_pad_buffer]
  if {$master eq "NULL"} {
    error "leaf balance: no master $leaf_pad_buffer"
  }
  set index 0
  for {set pass 1} {$pass <= $leaf_balance_passes} {incr pass} {
    estimate_parasitics -placement
    lassign [leaf_arrivals $clock $corner] mean leaves
    set padded 0
    set added 0
    dict for {net times} $leaves {
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$leaf_mean >= $mean - $leaf_balance_tolerance} {
        continue
      }
      # only a leaf whose loads are all registers of this clock, by a buffer or a clock gate
      if {[llength [$net getITerms]] != [llength $times] + 1 || [set driver [net_driver $net]] eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set input [$inst findITerm CLK]
      } elseif {[string match BUF* $master_name]} {
        set input [$inst findITerm A]
      } else {
        continue
      }
      set count [expr {int(round(($mean - $leaf_balance_tolerance / 2.0 - $leaf_mean) / $leaf_pad_delay))}]
      if {$count < 1} {
        continue
      }
      lassign [$inst getLocation] x y
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set feed [$input getNet]
        $input disconnect
        $input connect [add_clock_buffer $master leaf_pad_${pass}_$index $feed $x $y]
        incr index
        incr added
      }
      incr padded
    }
    puts [format "leaf balance: pass %d, mean %.1f ps, %d leaves padded with %d buffers" $pass $mean $padded $added]
    if {!$added} {
      break
    }
  }
}
