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

# one point a row on each upright strap of the top layer, at the strap's centre
set handle [open $out_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pdn_top_layer || [$box getDX] >= [$box getDY]} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  puts $handle "sources.$net = \["
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$first + $row * $pdn_feed_pitch}]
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
  puts "power sources: $net [llength $straps] straps, $rows rows from y [format %.2f $first]"
}
close $handle
