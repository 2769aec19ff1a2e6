# Placement groups (place_groups: {name pattern {x1 y1 x2 y2} ...}, boxes in um).
# A group holds the registers whose names match the pattern (a regular expression) and every
# combinational cell whose output reaches, through combinational cells, only those registers
# (synthesis names gates without their module, so a gate belongs to the registers it feeds).
# After the global placement each group is moved into its box, its cells keeping their order in
# x and in y, spread evenly over the box; the repairs and the legalization follow. Region fences
# in the global placement kept every other cell out of their boxes, boxes sized to the groups
# made it diverge, and so did groups held FIRM in their boxes through the timing-driven pass
# (GPL-0305; runs/placement.rst).

proc group_sequential {master} {
  if {[$master isBlock] || [string match fakeram* [$master getName]]} { return 1 }
  return [regexp {^(DFF|SDF|ICG|DLL|DHL|DLH)} [$master getName]]
}

# Returns, for each pattern in order, the list of its instances.
proc group_members {patterns} {
  set block [ord::get_db_block]
  set other [expr {1 << [llength $patterns]}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver($net) [$iterm getInst]; break }
    }
  }
  set work {}
  foreach inst [$block getInsts] {
    if {![group_sequential [$inst getMaster]]} continue
    set bit $other
    set index 0
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} { set bit [expr {1 << $index}]; break }
      incr index
    }
    set owner($inst) $bit
    set sequential($inst) 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists driver($net)]} { lappend work $driver($net) $bit }
    }
  }
  # outputs of the level count as another owner
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" && [info exists driver($net)]} { lappend work $driver($net) $other }
  }
  while {[llength $work]} {
    set next {}
    foreach {inst bit} $work {
      if {[info exists sequential($inst)]} continue
      set old [expr {[info exists owner($inst)] ? $owner($inst) : 0}]
      set new [expr {$old | $bit}]
      if {$new == $old} continue
      set owner($inst) $new
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [info exists driver($net)]} { lappend next $driver($net) $new }
      }
    }
    set work $next
  }
  set members {}
  set index 0
  foreach pattern $patterns {
    set bit [expr {1 << $index}]
    set list {}
    foreach inst [lsort [array names owner]] {
      if {$owner($inst) == $bit} { lappend list $inst }
    }
    lappend members $list
    incr index
  }
  return $members
}

# Each cell keeps its rank in x and in y among its group's cells, spread evenly over the box.
proc move_groups {groups} {
  set patterns {}
  foreach {name pattern box} $groups { lappend patterns $pattern }
  set members [group_members $patterns]
  set index 0
  foreach {name pattern box} $groups {
    set list [lindex $members $index]
    incr index
    lassign $box x1 y1 x2 y2
    set bx1 [ord::microns_to_dbu $x1]
    set by1 [ord::microns_to_dbu $y1]
    set bx2 [ord::microns_to_dbu $x2]
    set by2 [ord::microns_to_dbu $y2]
    set count [llength $list]
    if {!$count} {
      error "placement group $name: no cells match $pattern"
    }
    set by_x [lsort -integer -index 1 [lmap inst $list {list $inst [lindex [$inst getLocation] 0]}]]
    set by_y [lsort -integer -index 1 [lmap inst $list {list $inst [lindex [$inst getLocation] 1]}]]
    set rank 0
    foreach item $by_x {
      set rank_x([lindex $item 0]) $rank
      incr rank
    }
    set rank 0
    foreach item $by_y {
      set rank_y([lindex $item 0]) $rank
      incr rank
    }
    set area 0.0
    foreach inst $list {
      set master [$inst getMaster]
      set x [expr {$bx1 + round(($bx2 - $bx1 - [$master getWidth]) * ($rank_x($inst) + 0.5) / $count)}]
      set y [expr {$by1 + round(($by2 - $by1 - [$master getHeight]) * ($rank_y($inst) + 0.5) / $count)}]
      $inst setLocation $x $y
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set box_area [expr {double($bx2 - $bx1) * ($by2 - $by1)}]
    puts [format "placement: group %s, %d cells, %.1f um2, moved into %s (%.0f%% of the box)" $name $count \
      [expr {$area / [ord::microns_to_dbu 1] ** 2}] $box [expr {100.0 * $area / $box_area}]]
  }
}
