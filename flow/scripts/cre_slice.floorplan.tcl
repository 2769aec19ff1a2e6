set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# measured area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is 2.4 tall to 1 wide at the starting utilization. Width is kept to whole
# multiples of 0.432 um and height to pairs of rows, so that the abstract lands on the
# top level's sites, tracks and rails in every orientation.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $aspect_height_to_width)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_width * $aspect_height_to_width / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_left + $core_right) / 2}]

# Banks stand in two columns against the west and east edges. Their pins are all on the
# macro's left edge, so the west column is mirrored and both columns face the datapath.
proc macro_named {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro moves a macro onto the M4 tracks of its pins, so rows are given in whole
# M4 pitches to keep the north banks inside the core.
set pin_pitch 0.048
foreach {bank column row} {0 west south 1 west north 2 east south 3 east north} {
  set inst [macro_named *u_bank$bank.*]
  lassign [macro_size $inst] width height
  set x [expr {$column eq "west" ? $core_left : $core_right - $width}]
  set y [expr {$row eq "south" ? ceil($core_bottom / $pin_pitch) : floor(($core_top - $height) / $pin_pitch)}]
  set y [expr {$y * $pin_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $macro_orientation u_bank$bank]
}

# The metadata macro sits at the south end of the centre channel, above the rows that
# hold the input port flops.
set inst [macro_named *u_meta.*]
lassign [macro_size $inst] width height
set x [expr {round(($core_centre - $width / 2) / $site_width) * $site_width}]
set y [expr {round(($core_bottom + 40 * $row_height) / $pin_pitch) * $pin_pitch}]
place_macro -macro_name [$inst getName] -location [list $x $y] \
  -orientation [dict get $macro_orientation u_meta]

source flow/scripts/cre_slice.pins.tcl
