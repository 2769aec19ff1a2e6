# Procedures of the kit-update stages. For route_changes, the caller starts the incremental global
# route before its edits and passes the cells as they were then (name and master).

# the banned cells written from the Liberty, each with its class
proc read_banned {path} {
  set banned {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^([^#\s]\S*)\s+(\S+)} $line -> master class]} {
      dict set banned $master $class
    }
  }
  close $handle
  if {![dict size $banned]} {
    error "eco: no banned cells in $path"
  }
  return $banned
}

# a net's wire as special wiring, for the router to route around
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $net $wire $guides]
}

# the bins of a grid that a box {x0 y0 x1 y1} covers
proc bins {box size} {
  lassign $box x0 y0 x1 y1
  set result {}
  for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
    for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
      lappend result $x,$y
    }
  }
  return $result
}

# whether a wire has a shape on M1 or M2, or a via up to V2, over one of the boxes
proc over_cells {wire cells size} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level < 1 || $level > 2} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach bin [bins $box $size] {
        if {![dict exists $cells $bin]} {
          continue
        }
        foreach cell [dict get $cells $bin] {
          lassign $cell x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc release_net {entry} {
  lassign $entry net wire guides
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}

# Places the new and resized cells, routes their nets and reports the router's violations in
# REPORT_drc.rpt. Returns the number of nets routed again. With route_all, every signal net is
# routed again from its guides, and no wire is held (see below).
proc route_changes {before report {route_all 0}} {
  set block [ord::get_db_block]

  # Only new and resized cells may move, and only their nets are routed again. The macros are
  # locked already and stay so.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"
  legalization_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets routed again"
  # A level whose global route may end with overflow (route_overflow_allowed) lets this route
  # end with it too, for the detailed route to resolve.
  set congestion_options {}
  if {[info exists ::route_overflow_allowed] && $::route_overflow_allowed} {
    set congestion_options -allow_congestion
  }
  global_route -end_incremental {*}$congestion_options -congestion_report_file ${report}_congestion.rpt

  # The detailed router routes again every net that has a wire, and keeps no wire that it did
  # not route. Every net that the ECO left alone is therefore held out of the route: its wire is
  # detached, its shapes stand in as special wiring and its guides are kept aside, and all of it
  # is put back after the route. A held wire on M1 or M2, or a via up to V2, over a changed cell
  # can leave the cell's pins without access and the router with violations that it cannot
  # mend, so those nets are routed again too.
  set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set margin [expr {[$block getDbUnitsPerMicron] / 10}]
  set cells {}
  foreach inst $changed {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach bin [bins $area $bin_size] {
      dict lappend cells $bin $area
    }
  }
  #
  # The router checks no corner spacing against held wires: on the slice, the changed nets'
  # new wires and the held ones came within the corner spacing of M2 to M4 at 53, 39 and 5
  # places, which the router did not see (runs/eco.rst, eco-2). With route_all, every wire is
  # taken off and every net is routed again from its guides, so that the router checks all of
  # them against each other. The cells and the global route stay as they are.
  set held {}
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {$route_all || [over_cells [$net getWire] $cells $bin_size]} {
      odb::dbWire_destroy [$net getWire]
      incr crossing
    } else {
      dict set held [$net getName] [hold_net $net]
    }
  }
  if {$route_all} {
    puts "eco: every net routed again from its guides ($crossing nets with wires)"
  } else {
    puts "eco: $crossing nets over changed cells routed again, [dict size $held] nets held with their wires"
  }

  # Access points that the first route stored make the router crash as it writes its own
  # (dbITerm::setAccessPoint), so they are taken off first.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  # The router's violations are written after every iteration too (REPORT_drc.rpt-N.rpt), so that
  # where they lie can be read while the route runs; reports of an earlier run are removed first.
  file delete -force {*}[glob -nocomplain ${report}_drc.rpt*]

  # The router can stop on a pin without access point (DRT-1231) on a net that the ECO did not
  # touch. That net is then released, its wires are taken off, and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc ${report}_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error "eco: detailed route: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco: no access to $inst_name/$pin_name, routing [$net getName] again"
    if {[dict exists $held [$net getName]]} {
      release_net [dict get $held [$net getName]]
      dict unset held [$net getName]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {name entry} $held {
    release_net $entry
  }

  set violations 0
  if {[file exists ${report}_drc.rpt]} {
    set handle [open ${report}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: detailed route left $violations violations"
  global_connect
  check_supplies
  return [dict size $rerouted]
}
