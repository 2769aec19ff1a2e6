set report $::env(REPORT)
set limit $::env(CHANGE_LIMIT)

proc physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc cells {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[physical [$inst getMaster]]} {
      continue
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $result
}

# A net counts as routed again when its wire has another number of entries or another length.
proc wires {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    dict set result [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire count] [$wire length]"}]
  }
  return $result
}

read_db $::env(ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]

set banned {}
set handle [open $::env(BANNED)]
foreach line [split [read $handle] \n] {
  if {[regexp {^([^#\s]\S*)\s+(\S+)} $line -> master class]} {
    dict set banned $master $class
  }
}
close $handle
if {![dict size $banned]} {
  error "count: no banned cells in $::env(BANNED)"
}

set start [cells $start_block]
set final [cells $block]
foreach class {added replacement removed removed_banned resized moved} {
  set count($class) 0
}
dict for {name cell} $final {
  if {![dict exists $start $name]} {
    incr count(added)
    if {[string match kit_update_* $name]} {
      incr count(replacement)
    }
    continue
  }
  lassign [dict get $start $name] master origin orient
  if {[lindex $cell 0] ne $master} {
    incr count(resized)
  } elseif {[lindex $cell 1] ne $origin || [lindex $cell 2] ne $orient} {
    incr count(moved)
  }
}
dict for {name cell} $start {
  if {![dict exists $final $name]} {
    incr count(removed)
    if {[dict exists $banned [lindex $cell 0]]} {
      incr count(removed_banned)
    }
  }
}
set changed [expr {$count(added) + $count(removed) + $count(resized) + $count(moved)}]
set share [expr {double($changed) / [dict size $start]}]

set start_wires [wires $start_block]
set final_wires [wires $block]
set rerouted 0
set new_nets 0
dict for {name signature} $final_wires {
  if {![dict exists $start_wires $name]} {
    incr new_nets
  } elseif {[dict get $start_wires $name] ne $signature} {
    incr rerouted
  }
}

# Macros keep their place, orientation and fixed status.
set macros {}
foreach inst [$start_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set other [$block findInst [$inst getName]]
  if {$other eq "NULL" || [$other getOrigin] ne [$inst getOrigin] || [$other getOrient] ne [$inst getOrient]
      || [$other getPlacementStatus] ne [$inst getPlacementStatus]} {
    lappend macros [$inst getName]
  }
}

set left {}
dict for {name cell} $final {
  set master [lindex $cell 0]
  if {[dict exists $banned $master]} {
    lappend left "$name $master"
  }
}

set lines {}
lappend lines "count [$block getName]: $::env(ODB) against $::env(START_ODB)"
lappend lines "cells at the start [dict size $start], physical-only cells not counted"
lappend lines "added $count(added) ($count(replacement) replacement cells, [expr {$count(added) - $count(replacement)}] from repair)"
lappend lines "removed $count(removed) ($count(removed_banned) banned cells)"
lappend lines "resized $count(resized)"
lappend lines "moved $count(moved)"
lappend lines [format "changed %d of %d instances, %.2f%% (limit %.0f%%)" $changed [dict size $start] \
  [expr {100 * $share}] [expr {100 * $limit}]]
lappend lines "nets routed again $rerouted, new nets $new_nets"
lappend lines "banned cells left [llength $left]"
foreach entry $left {
  lappend lines "  $entry"
}
lappend lines "macros moved or unfixed [llength $macros]"
foreach name $macros {
  lappend lines "  $name"
}
set failed 0
if {[llength $macros]} {
  lappend lines "FAIL macros moved or unfixed"
  set failed 1
}
if {[llength $left]} {
  lappend lines "FAIL [llength $left] banned cells left, none allowed"
  set failed 1
}
if {$share >= $limit} {
  lappend lines [format "FAIL %.2f%% of instances changed" [expr {100 * $share}]]
  set failed 1
}
lappend lines "count [$block getName]: [expr {$failed ? "FAIL" : "PASS"}]"

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failed} {
  exit 1
}
