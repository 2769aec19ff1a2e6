set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/$level.tcl

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# rows at the feed pitch, centred on the die
set height [expr {[$die dy] / double($dbu)}]
set rows [expr {int(ceil($height / $pdn_feed_pitch))}]
set first [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $pdn_feed_pitch) / 2}]

# One point a row on each upright strap of the top layer, where it crosses the same net's
# horizontal strap on the layer below (nearest to the row), so that each feed sits on its net's
# via stack between the two layers. A point between two horizontal straps of its net leaves the
# current to run along the top strap to the next crossing: with VSS points 2.2 um off their M8
# straps, an own drop analysis of the second pass's layout read VSS 14.5% against 1.8% for VDD
# (points on their M8 straps); with the VSS points on the crossings, 11.0% worst and an average
# like VDD's (runs/signoff-top.rst).
set tech [ord::get_db_tech]
set pdn_below_top_layer [[[[$tech findLayer $pdn_top_layer] getLowerLayer] getLowerLayer] getName]
set handle [open $out_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  set rails {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq $pdn_top_layer && [$box getDX] < [$box getDY]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      } elseif {$layer eq $pdn_below_top_layer && [$box getDX] > [$box getDY]} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set rails [lsort -real -unique $rails]
  if {[llength $rails] == 0} {
    error "power sources: $net has no horizontal strap on $pdn_below_top_layer"
  }
  puts $handle "sources.$net = \["
  for {set row 0} {$row < $rows} {incr row} {
    set want [expr {$first + $row * $pdn_feed_pitch}]
    set y [lindex $rails 0]
    foreach rail $rails {
      if {abs($rail - $want) < abs($y - $want)} {
        set y $rail
      }
    }
    if {abs($y - $want) > $pdn_feed_pitch / 4.0} {
      error "power sources: $net has no $pdn_below_top_layer strap within [expr {$pdn_feed_pitch / 4.0}] um of y $want"
    }
    set points {}
    foreach strap $straps {
      lassign $strap x bottom top
      if {$y < $bottom || $y > $top} {
        error "power sources: $net strap at x $x does not reach y $y"
      }
      lappend points [format {["%s", %.2f, %.2f]} $pdn_top_layer $x $y]
    }
    puts $handle "[join $points {, }],"
  }
  puts $handle "\]"
  puts "power sources: $net [llength $straps] straps, $rows rows on its $pdn_below_top_layer straps"
}
close $handle
