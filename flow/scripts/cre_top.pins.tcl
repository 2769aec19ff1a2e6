# Contribution link i and slice i's scan chains enter on the south edge under slice i, result
# link i leaves on the north edge above it. APB, clock and reset use the west edge.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cre_slice"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set span [format "%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]

  set south [list contrib_valid\[$index\] contrib_ready\[$index\]]
  set north [list result_valid\[$index\] result_ready\[$index\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend south contrib_data\[[expr {128 * $index + $bit}]\]
    lappend north result_data\[[expr {128 * $index + $bit}]\]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend south contrib_header\[[expr {32 * $index + $bit}]\]
    lappend north result_header\[[expr {32 * $index + $bit}]\]
  }

  # The slice's chains enter and leave at the west end of its south edge, so their top ports
  # stand on the south edge under it.
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_chains * ($index + 1) + $chain}]
    lappend south scan_in\[$port\] scan_out\[$port\]
  }
  set_io_pin_constraint -pin_names $south -region bottom:$span
  set_io_pin_constraint -pin_names $north -region top:$span
}

# The scheduler's ports may stand anywhere on the south edge, so that each pin is placed under
# its port register in the request stage or the grant flops. Kept under slice i, lane 0's request
# pins stood up to 112 um from their registers, and the wire took the window between setup at SS
# and hold at FF (hold -27.2 ps at FF at sign-off of the third pass).
set scheduler_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match sched_* [$bterm getName]]} {
    lappend scheduler_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $scheduler_pins -region bottom:*

# The top's own chains run from south to north through the core, so their inputs enter at the
# south end of the west edge, beside the south strip.
set south_top [expr {[$box yMin] / double($dbu)}]
set top_scan_inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend top_scan_inputs scan_in\[$chain\]
}
set_io_pin_constraint -pin_names $top_scan_inputs -region [format "left:0-%.3f" $south_top]

# The top's own chains each take a quarter of the flops, west to east, and end in the north
# strip, so their outputs leave on the north edge over the middle of each quarter, found from
# the flops' first placement. From the west edge, the east chain's last flop was 370 um away.
# The floorplan has no placed flops yet and leaves these pins free.
set flop_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    lappend flop_x [lindex [$inst getLocation] 0]
  }
}
set flop_x [lsort -integer $flop_x]
set quarter [expr {([llength $flop_x] + $scan_chains - 1) / $scan_chains}]
for {set chain 0} {[llength $flop_x] && $chain < $scan_chains} {incr chain} {
  set middle [lindex $flop_x [expr {min($chain * $quarter + $quarter / 2, [llength $flop_x] - 1)}]]
  set middle [expr {$middle / double($dbu)}]
  set_io_pin_constraint -pin_names [list scan_out\[$chain\]] \
    -region [format "top:%.3f-%.3f" [expr {$middle - 4.0}] [expr {$middle + 4.0}]]
}
set_io_pin_constraint -pin_names {apb_* clk rst_n test_mode scan_en} -region left:*
place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges \
  -corner_avoidance 2 -min_distance 0.096
