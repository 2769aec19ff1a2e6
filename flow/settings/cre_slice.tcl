# synthesis
set clock_period 943
set blackbox_levels {}

# floorplan
set core_utilization 0.54
set aspect_height_to_width 2.4
set core_margin 1.08
set macro_halo 2.16
set macro_orientation {
  u_bank0 MY
  u_bank1 MY
  u_bank2 R0
  u_bank3 R0
  u_meta R0
}
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4
set pin_sides {
  south {in_* cmd_* free_* event_* clk rst_n test_mode scan_en scan_in* scan_out*}
  north {out_*}
}

# power grid
set pdn_top_layer M6
set pdn_pin_layer M6
set pdn_strap_pitch 5.4

# placement
set place_density 0.62
set max_utilization 0.70

# routing
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_chains 4
set scan_head_clock ""
set scan_never_last {*meta*}
