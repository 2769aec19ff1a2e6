set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set row_height 0.27

# measured area
set cell_area 0.0
set macro_area 0.0
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "cre_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The slices stand in a row between a south and a north strip. The strips hold the top's
# cells and memories at the starting utilization, the south strip at least one memory
# with its keep-outs, and the core is 1.4 wide to 1 tall. The channels between the slices
# and at both ends share the width that is left.
set strip_area [expr {($cell_area + $macro_area) / $core_utilization}]
set memory_height 0.0
foreach inst $memories {
  set memory_height [expr {max($memory_height, [[$inst getMaster] getHeight] / double($dbu))}]
}
set south_minimum [expr {$memory_height + 2 * $macro_halo + 4.0}]
set from_area [expr {($slice_height + sqrt($slice_height ** 2 + 4 * $strip_area / $aspect_width_to_height)) / 2}]
set from_strips [expr {$slice_height + $south_minimum / (1.0 - $north_strip_share)}]
set from_slices [expr {(4 * $slice_width + 5 * $slice_channel_minimum) / $aspect_width_to_height}]
set core_height [expr {max($from_area, $from_strips, $from_slices)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_height * $aspect_width_to_height / 0.432) * 0.432}]
set channel [expr {($core_width - 4 * $slice_width) / 5}]
if {$channel > $slice_channel_maximum} {
  error "floorplan: channels of $channel um exceed $slice_channel_maximum um"
}
set strips [expr {$core_height - $slice_height}]
set north_strip [expr {round($strips * $north_strip_share / (2 * $row_height)) * 2 * $row_height}]
set south_strip [expr {$strips - $north_strip}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, memories %.1f um2, slice %.3f x %.3f um, channel %.3f um, strips %.2f south and %.2f north, die %.3f x %.3f um" \
  $cell_area $macro_area $slice_width $slice_height $channel $south_strip $north_strip $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Slice i sits above contribution link i, on whole sites and rail pairs.
set slice_bottom [expr {$core_bottom + $south_strip}]
set slice_spans {}
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {round(($core_left + $channel + $index * ($slice_width + $channel)) / 0.432) * 0.432}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] -orientation R0
  dict set slice_spans $index [list $x [expr {$x + $slice_width}]]
}

# The memories stand at the west end of the south strip next to the APB logic, with their
# pins facing east towards the lookup and the allocator.
set memory_gap 10.8
set x $core_left
foreach pattern {*u_free_list.* *u_bitmap.* *u_coll_table.*} {
  foreach inst $memories {
    if {[string match $pattern [$inst getName]]} {
      place_macro -macro_name [$inst getName] -location [list $x [expr {ceil($core_bottom / 0.048) * 0.048}]] -orientation MY
      set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $memory_gap}]
    }
  }
}

source flow/scripts/cre_top.pins.tcl
