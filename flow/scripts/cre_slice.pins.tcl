# Crossbar words enter in the middle of the south edge under the datapath, with commands,
# returns and events beside them. Clock, reset and scan take the west end.
set die_width [expr {[[$block getDieArea] dx] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc edge_span {side from to} {
  global die_width
  return [format "%s:%.3f-%.3f" $side [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
set_io_pin_constraint -pin_names {clk rst_n test_mode scan_en scan_in* scan_out*} -region [edge_span bottom 0.02 0.2]
set_io_pin_constraint -pin_names {cmd_*} -region [edge_span bottom 0.2 0.3]
set_io_pin_constraint -pin_names {in_*} -region [edge_span bottom 0.3 0.75]
set_io_pin_constraint -pin_names {free_* event_*} -region [edge_span bottom 0.75 0.98]
set_io_pin_constraint -pin_names {out_*} -region [edge_span top 0.15 0.85]
place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges \
  -corner_avoidance 2 -min_distance 0.096
