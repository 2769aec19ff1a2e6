# synthesis
set clock_period 943
set blackbox_levels {cre_slice}

# floorplan
set core_utilization 0.54
set aspect_width_to_height 1.4
set core_margin 1.08
set slice_channel_minimum 4.0
set slice_channel_maximum 12.0
# The merge, its link buffers and the result port flops hold 45% of the top's flops, so
# the north strip takes 0.4 of the strip height, about the most that keeps the channels
# between the slices under 12 um.
set north_strip_share 0.4
set macro_halo 2.16
set macro_orientation {
  u_slice0 R0
  u_slice1 R0
  u_slice2 R0
  u_slice3 R0
  u_coll_table MY
  u_bitmap MY
  u_free_list MY
}
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M6
# The last matching pattern gives a pin's edge. The slices' chains (ports 4 to 19) stand under
# their slices, the top chains' inputs on the west edge and their outputs on the north edge.
set pin_sides {
  south {contrib_* sched_* scan_*}
  north {result_* {scan_out\[[0-3]\]}}
  west {apb_* clk rst_n test_mode scan_en {scan_in\[[0-3]\]}}
}

# power grid
set pdn_top_layer M9
set pdn_pin_layer M9
set pdn_strap_pitch 5.4
set pdn_feed_pitch 40.0

# placement
# The target density stays at 0.62, and the channels between the slices stay open to cells.
# At 0.56 with routability-driven placement (place-13) the strips were filled evenly, the south
# strip's logic spilled into the north strip and the scheduler's deficit update crossed the
# slice row four times (-501.6 ps); with the channels blocked at 0.62 (place-14) it still
# crossed (-296.9 ps). See runs/top-route.rst.
set place_density 0.62
set place_routability_driven 0
# The timing-driven pass packs the shadow's read multiplexer into a band of 80 x 15 um in the
# south strip at up to 131 cells of five or more signal pins per 10 x 5 um tile (cell density
# about 0.4), where route-3-top left 2,372 of its 2,974 violations at iteration 5. Tiles with more
# than 60 such cells are spread 2.2 times in height about their cluster's centre (place_spread.tcl):
# on place-15's database that left setup at +42.2 ps (+42.3 before). Routability-driven placement
# inflated nothing (its estimate overflows 55% of the tiles, place-16-top), legalization padding
# found room in place (place-17-top), a density of 0.50 moved the band west at the same count
# (-93.4 ps, place-19-top), and a spread of 1.7 both ways with 40 a tile cost -162.7 ps on the
# tenant deficit update (place-21-top).
set place_spread_pins 5
set place_spread_limit 60
set place_spread_factor {1.0 2.2}
set place_spread_tile {10 5}
set max_utilization 0.70

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains 4
set scan_head_clock apb_pclk
set scan_never_last {*meta*}
