# Chains are stitched by location before the clock tree exists, so most neighbours in a chain
# sit on different leaves, and the shift path across each such pair needed hold buffers (20,963
# of them on 16,695 pairs on the first pass, 6 on 4,120 pairs that shared a leaf). Once the tree
# stands, each chain keeps its flops and takes them leaf by leaf: from the last element, the
# nearest flop left decides the next leaf, whose flops follow nearest first. A leaf on another
# parent counts as farther by the stray penalty (um), since pairs across sibling leaves needed
# almost no buffers. The head of a chain up to its lockup latch stays as it is. With a window of
# n leaves (scan_reorder_window), the next leaf is chosen only among the first n left in the
# order of their middle place in the stitched chain, so that the chain keeps the stitched
# course and still ends beside its output pin.

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# the scan input of a chain element, and the net that the next element's scan input reads
proc scan_input {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

proc scan_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm Q]
  }
  return [$inst findITerm QN]
}

# The element whose scan input is reached from a net through buffers only.
proc next_element {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[scan_input $inst] eq $iterm} {
        return $inst
      }
    }
  }
  return ""
}

# The buffer that drives an output port, followed back to the first buffer after a flop.
proc port_buffer {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set buffer ""
  while {[set driver [scan_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
  }
  return $buffer
}

proc chain_elements {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  while {[set element [next_element $net]] ne ""} {
    lappend elements $element
    set net [[scan_output $element] getNet]
  }
  return $elements
}

# Buffers left without loads by the new connections are removed.
proc remove_dangling_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
        continue
      }
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# The clock net some levels above a leaf, through buffers and clock gates.
proc clock_branch {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

# The flops of one branch from the one nearest the previous element, each time to the nearest left.
proc nearest_tour {previous members} {
  lassign [$previous getLocation] x y
  set tour {}
  while {[llength $members]} {
    set best 0
    set distance inf
    set position 0
    foreach member $members {
      lassign [$member getLocation] mx my
      set d [expr {abs($mx - $x) + abs($my - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $position
      }
      incr position
    }
    set element [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend tour $element
    lassign [$element getLocation] x y
  }
  return $tour
}

proc reorder_chain {index never_last stray_penalty window} {
  set elements [chain_elements $index]
  set head_length 0
  foreach element $elements {
    incr head_length
    if {[string match DLL* [[$element getMaster] getName]]} {
      break
    }
  }
  if {$head_length == [llength $elements]} {
    set head_length 0
  }
  set head [lrange $elements 0 [expr {$head_length - 1}]]
  set body [lrange $elements $head_length end]

  set groups {}
  set rank 0
  foreach element $body {
    dict lappend groups [[$element findITerm CLK] getNet] [list $rank $element]
    incr rank
  }
  set leaf_order {}
  dict for {branch members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend leaf_order [list [expr {double($sum) / [llength $members]}] $branch]
  }
  set leaf_order [lmap item [lsort -real -index 0 $leaf_order] {lindex $item 1}]

  set order {}
  set previous [lindex $head end]
  if {$previous eq ""} {
    set previous [lindex $body 0]
  }
  set remaining {}
  dict for {branch members} $groups {
    foreach member $members {
      lappend remaining [list [lindex $member 1] $branch]
    }
  }
  set penalty [expr {$stray_penalty * [[ord::get_db_block] getDbUnitsPerMicron]}]
  while {[llength $remaining]} {
    lassign [$previous getLocation] x y
    set parent [clock_branch [[$previous findITerm CLK] getNet] 1]
    set distance inf
    set branch ""
    set allowed [lrange $leaf_order 0 [expr {$window - 1}]]
    foreach item $remaining {
      if {$window && [lindex $item 1] ni $allowed} {
        continue
      }
      lassign [[lindex $item 0] getLocation] mx my
      set d [expr {abs($mx - $x) + abs($my - $y)}]
      if {[clock_branch [lindex $item 1] 1] ne $parent} {
        set d [expr {$d + $penalty}]
      }
      if {$d < $distance} {
        set distance $d
        set branch [lindex $item 1]
      }
    }
    set members {}
    set others {}
    foreach item $remaining {
      if {[lindex $item 1] eq $branch} {
        lappend members [lindex $item 0]
      } else {
        lappend others $item
      }
    }
    set remaining $others
    set leaf_order [lsearch -all -inline -not -exact $leaf_order $branch]
    foreach element [nearest_tour $previous $members] {
      lappend order $element
      set previous $element
    }
  }
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $never_last [[lindex $order $last] getName]]} {
    set item [lindex $order $last]
    set order [lreplace $order $last $last]
    set order [linsert $order [expr {$last - 1}] $item]
  }

  # the net that feeds the body, and the port buffer that the body's last element drives
  set feed [[scan_input [lindex $body 0]] getNet]
  set output_buffer [port_buffer "scan_out\[$index\]"]
  if {$output_buffer eq ""} {
    error "scan reorder: scan_out\[$index\] is not driven by a buffer"
  }
  set before 0
  set after 0
  for {set position 1} {$position < [llength $body]} {incr position} {
    if {[[[lindex $body $position] findITerm CLK] getNet] ne [[[lindex $body [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr before
    }
    if {[[[lindex $order $position] findITerm CLK] getNet] ne [[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr after
    }
  }

  foreach element $body {
    [scan_input $element] disconnect
  }
  foreach element $order {
    [scan_input $element] connect $feed
    set feed [[scan_output $element] getNet]
  }
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $feed
  puts "scan reorder: chain $index, [llength $head] head and [llength $body] body elements, [dict size $groups] leaves, leaf changes $before before and $after after"
  return [llength $elements]
}

proc reorder_scan_chains {chains never_last stray_penalty} {
  global scan_reorder_window
  set window [expr {[info exists scan_reorder_window] ? $scan_reorder_window : 0}]
  set counts {}
  for {set index 0} {$index < $chains} {incr index} {
    lappend counts [reorder_chain $index $never_last $stray_penalty $window]
  }
  puts "scan reorder: [remove_dangling_buffers] buffers left without loads removed"
  for {set index 0} {$index < $chains} {incr index} {
    if {[llength [chain_elements $index]] != [lindex $counts $index]} {
      error "scan reorder: chain $index has [llength [chain_elements $index]] elements after reordering, [lindex $counts $index] before"
    }
  }
}
