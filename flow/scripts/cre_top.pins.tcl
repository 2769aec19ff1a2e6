# Contribution link i enters on the south edge under slice i, and result link i leaves on the
# north edge above it. APB, clocks, resets, test and every scan pin use the west edge.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set slice_count 0
set slice_bottom inf
set slice_top 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cre_slice"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  incr slice_count
  set box [$inst getBBox]
  set span [format "%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set slice_bottom [expr {min($slice_bottom, [$box yMin] / double($dbu))}]
  set slice_top [expr {max($slice_top, [$box yMax] / double($dbu))}]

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

# west edge, south to north
# APB, resets and test face the APB logic in the south strip. The scan pins follow in port order,
# each in a region of its own: the top chains' inputs, then the slices' chains at the foot of the
# slice row, where their wires turn east under the slices. The top chains end in the north strip
# (scan_loops), and the clock port stays at the north end, where the strip trees start. Ordered
# pin groups are not used, since the placement would give them a second time (PPL-0104).
set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set scan_pin_step 0.5
proc stack_pins {names bottom} {
  global scan_pin_step
  foreach name $names {
    set_io_pin_constraint -pin_names [list $name] \
      -region [format "left:%.3f-%.3f" $bottom [expr {$bottom + $scan_pin_step}]]
    set bottom [expr {$bottom + $scan_pin_step}]
  }
}

set top_chain_inputs {}
set top_chain_outputs {}
set slice_chain_pins {}
for {set port 0} {$port < (1 + $slice_count) * $scan_chains} {incr port} {
  if {$port < $scan_chains} {
    lappend top_chain_inputs scan_in\[$port\]
    lappend top_chain_outputs scan_out\[$port\]
  } else {
    lappend slice_chain_pins scan_in\[$port\] scan_out\[$port\]
  }
}
set slice_chain_bottom [expr {$slice_bottom - [llength $slice_chain_pins] * $scan_pin_step / 2}]
set top_chain_bottom [expr {$slice_chain_bottom - 2.0 - [llength $top_chain_inputs] * $scan_pin_step}]
set_io_pin_constraint -pin_names {apb_* rst_n test_mode scan_en} \
  -region [format "left:%.3f-%.3f" $core_bottom [expr {$top_chain_bottom - 2.0}]]
stack_pins $top_chain_inputs $top_chain_bottom
stack_pins $slice_chain_pins $slice_chain_bottom
stack_pins $top_chain_outputs $slice_top
set_io_pin_constraint -pin_names clk -region [format "left:%.3f-%.3f" [expr {$die_top - 4.0}] $die_top]
place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges \
  -corner_avoidance 2 -min_distance 0.096
