# Signal nets that must go round a hardened block, found and given a way round through a strip.
# Sourced by the clock-tree and global-route stages.

# Hardened blocks that obstruct every horizontal routing layer the level routes signals on: the
# slices obstruct M1 to M6, and M7 runs vertically. Returns a list of {name x0 y0 x1 y1} in DBU.
proc horizontal_blocks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set min_level [[$tech findLayer $::min_routing_layer] getRoutingLevel]
  set max_level [[$tech findLayer $::max_routing_layer] getRoutingLevel]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set open 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
      set level [$layer getRoutingLevel]
      if {$level < $min_level || $level > $max_level} continue
      set covered 0
      foreach obs [$master getObstructions] {
        if {[$obs getTechLayer] eq $layer && [$obs getDX] * double([$obs getDY]) >= 0.9 * $area} { set covered 1 }
      }
      if {!$covered} { set open 1 }
    }
    if {!$open} {
      set b [$inst getBBox]
      lappend boxes [list [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return $boxes
}

proc pin_xy {term} {
  if {[string match "*dbBTerm*" $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# Nets that have to go round a hardened block: a driver and a load on opposite sides of a block
# in x, both within the block's height, where the block obstructs every horizontal routing layer.
# The repairs time nets on placement parasitics, which take such a net straight across the block.
# After cts-14-top's setup repair, a chain of buffers from the south strip to the north strip ran
# from the channel east of slice 3 to the channel west of it at y = 204 um; the global router
# keeps a net's search near its bounding box, so it did not find the way round through a strip
# and overflowed 362 gcells over the slice (grt-10-top). Each such net gets a buffer in the
# strip above or below the blocks (whichever makes the shorter way round), midway between its
# driver and the loads across, and those loads move to the buffer's output: both nets then
# reach the strip along a channel. A clock net driven by a tree buffer gets a copy of that buffer
# instead, fed from the same net, so that its loads keep their depth in the tree: the builder
# clusters sinks without regard to the blocks, and one leaf of cts-17-top drove clock gates on
# both sides of slices 1 and 2 from the channel between them, which overflowed 513 gcells in the
# global route. Legalization follows in the caller. With master "", the nets are only listed.
# Returns the number of nets that cross.
proc detour_block_crossings {master {prefix detour}} {
  set block [ord::get_db_block]
  set boxes [horizontal_blocks]
  if {![llength $boxes]} {
    return 0
  }
  set low [lindex $boxes 0 2]
  set high [lindex $boxes 0 4]
  foreach box $boxes {
    set low [expr {min($low, [lindex $box 2])}]
    set high [expr {max($high, [lindex $box 4])}]
  }
  set dbu [$block getDefUnits]
  set crossings {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [pin_xy $driver] dx dy
    set across {}
    foreach load $loads {
      lassign [pin_xy $load] lx ly
      foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        if {min($dx, $lx) < $x0 && max($dx, $lx) > $x1 && $dy > $y0 && $dy < $y1 && $ly > $y0 && $ly < $y1} {
          lappend across [list $load $lx $ly $name]
          break
        }
      }
    }
    if {[llength $across]} {
      lappend crossings [list $net $driver $dx $dy $across]
    }
  }
  set index 0
  set clock_nets 0
  foreach crossing $crossings {
    lassign $crossing net driver dx dy across
    set north [expr {$high - $dy}]
    set south [expr {$dy - $low}]
    set sx 0
    set names {}
    set blocks {}
    foreach item $across {
      lassign $item load lx ly name
      set north [expr {$north + $high - $ly}]
      set south [expr {$south + $ly - $low}]
      set sx [expr {$sx + $lx}]
      if {[string match "*dbBTerm*" $load]} {
        lappend names [$load getName]
      } else {
        lappend names [[$load getInst] getName]/[[$load getMTerm] getName]
      }
      lappend blocks $name
    }
    set x [expr {round(($dx + double($sx) / [llength $across]) / 2)}]
    if {$north <= $south} {
      set y [expr {$high + round(2.0 * $dbu)}]
      set strip north
    } else {
      set y [expr {$low - round(2.0 * $dbu)}]
      set strip south
    }
    set line [format "block crossing: net %s from (%.1f, %.1f) to %d loads across %s: %s" [$net getName] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [llength $across] [lsort -unique $blocks] \
      [join [lrange $names 0 3] {, }]]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    if {$master eq ""} {
      puts "$line; left"
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set output [odb::dbNet_create $block ${prefix}_$index]
    set feed $net
    set buffer_master [[ord::get_db] findMaster $master]
    if {[$net getSigType] eq "CLOCK"} {
      $output setSigType CLOCK
      # a tree buffer is copied, so that the loads across keep their depth in the tree
      if {![string match "*dbBTerm*" $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_master [[$driver getInst] getMaster]
        set feed [[[$driver getInst] findITerm A] getNet]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$index]
    foreach item $across {
      set load [lindex $item 0]
      $load disconnect
      $load connect $output
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} { $iterm connect $feed } else { $iterm connect $output }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s; %s (%s) at (%.1f, %.1f) in the %s strip" $line ${prefix}_$index [$buffer_master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $strip]
  }
  puts "block crossings: [llength $crossings] nets, $clock_nets of them clock nets"
  return [llength $crossings]
}
