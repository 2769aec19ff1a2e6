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
set max_utilization 0.70

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains 4
set scan_head_clock apb_pclk
set scan_never_last {*meta*}
