# Each stage stops on the faults that later stages would only hide: a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro and an unconnected supply.

proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $sdc: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(?:STA-03[0-9][0-9]|not found).*$} $log]
  if {[llength $unmatched]} {
    error "constraints: $sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

proc check_constrained {} {
  set report [sta::with_output_to_variable text {
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
  }]
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macros: $name is not placed and fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  puts "macros: [llength $placed] legal"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected"
}

# Legalization padding: one site on each side of every cell, and place_pad_sites on each side of
# the masters whose pins crowd the routing where the placement packs them (place_pad_masters, a
# pattern of master names, from the level's settings). Each stage that legalizes sets it, so that
# the cells the clock tree and the repairs add keep the same room.
proc legalization_padding {} {
  set_placement_padding -global -left 1 -right 1
  if {![info exists ::place_pad_masters] || $::place_pad_masters eq ""} {
    return
  }
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $::place_pad_masters [$master getName]]} { lappend padded [$master getName] }
    }
  }
  puts "legalization padding of $::place_pad_sites sites on [llength $padded] masters"
  set_placement_padding -masters $padded -left $::place_pad_sites -right $::place_pad_sites
}
