# Spreads clusters of many-pin cells that the timing-driven global placement packs together.
#
# On the top, the second global placement pass (with the pins) gathers about 3,000 of the shadow's
# read multiplexer cells (OA22, OA33, OA222, AND4, AND5) into a band of 80 x 15 um at 80 to 125
# cells per 10 x 5 um tile, at a cell density of only 0.4, so neither the placer's density target
# nor legalization padding moves them; the detailed route then left most of its violations there
# (runs/top-route.rst, route-3-top and the placement census). Here every cell with at least
# place_spread_pins signal pins that sits in a tile holding more than place_spread_limit such cells
# is moved away from the centre of those cells by place_spread_factor {x y}, within the core, and
# legalization then finds each its row.
#
# Settings: place_spread_pins, place_spread_limit, place_spread_factor {x y}, place_spread_tile {w h} (um).

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

proc spread_dense_cells {pins limit factor tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $tile tile_w tile_h
  set tile_w [expr {round($tile_w * $dbu)}]
  set tile_h [expr {round($tile_h * $dbu)}]
  set many {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && [signal_pins $master] >= $pins} {
        dict set many $master 1
      }
    }
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![dict exists $many [$inst getMaster]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile_w}],[expr {$y / $tile_h}]" $inst
  }
  set dense {}
  set worst 0
  dict for {key insts} $tiles {
    set worst [expr {max($worst, [llength $insts])}]
    if {[llength $insts] > $limit} {
      dict set dense $key 1
    }
  }
  puts "spread: [dict size $many] masters with $pins or more signal pins; at most $worst such cells in a tile"
  if {![dict size $dense]} {
    puts "spread: no tile over $limit cells"
    return
  }
  # Dense tiles that touch (sides or corners) form one cluster, spread about its own centre.
  set seen {}
  dict for {key unused} $dense {
    if {[dict exists $seen $key]} {
      continue
    }
    set cluster {}
    set queue [list $key]
    dict set seen $key 1
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend cluster {*}[dict get $tiles $current]
      lassign [split $current ,] i j
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          set next "[expr {$i + $di}],[expr {$j + $dj}]"
          if {[dict exists $dense $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
    spread_cluster $cluster $factor $limit
  }
}

proc spread_cluster {dense factor limit} {
  lassign $factor factor_x factor_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $dense {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $dense]}]
  set centre_y [expr {$sum_y / [llength $dense]}]
  # The spread box is shifted into the core where it would cross its edge.
  set core [$block getCoreArea]
  set x0 [$core xMax]; set y0 [$core yMax]; set x1 [$core xMin]; set y1 [$core yMin]
  foreach inst $dense {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set shift_x 0
  set shift_y 0
  set low_x [expr {$centre_x + ($x0 - $centre_x) * $factor_x}]
  set high_x [expr {$centre_x + ($x1 - $centre_x) * $factor_x}]
  set low_y [expr {$centre_y + ($y0 - $centre_y) * $factor_y}]
  set high_y [expr {$centre_y + ($y1 - $centre_y) * $factor_y}]
  if {$low_x < [$core xMin]} { set shift_x [expr {[$core xMin] - $low_x}] }
  if {$high_x > [$core xMax]} { set shift_x [expr {[$core xMax] - $high_x}] }
  if {$low_y < [$core yMin]} { set shift_y [expr {[$core yMin] - $low_y}] }
  if {$high_y > [$core yMax]} { set shift_y [expr {[$core yMax] - $high_y}] }
  foreach inst $dense {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set new_x [expr {round($centre_x + ($x - $centre_x) * $factor_x + $shift_x)}]
    set new_y [expr {round($centre_y + ($y - $centre_y) * $factor_y + $shift_y)}]
    set new_x [expr {min(max($new_x, [$core xMin]), [$core xMax] - $w)}]
    set new_y [expr {min(max($new_y, [$core yMin]), [$core yMax] - $h)}]
    $inst setLocation $new_x $new_y
  }
  puts [format "spread: %d cells in tiles over %d, (%.1f %.1f) to (%.1f %.1f) um, moved from its centre by %.2f in x and %.2f in y, shifted by (%.1f %.1f) um" \
    [llength $dense] $limit [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
    $factor_x $factor_y [expr {$shift_x / $dbu}] [expr {$shift_y / $dbu}]]
}
