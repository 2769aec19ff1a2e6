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
set pin_sides {
  south {contrib_* sched_*}
  north {result_*}
  west {apb_* clk rst_n test_mode scan_*}
}

# power grid
set pdn_top_layer M9
set pdn_pin_layer M9
set pdn_strap_pitch 5.4
set pdn_feed_pitch 40.0
# The straps stop seven rows from each macro, one row closer than the rows (cre_top.pdn.tcl).
set pdn_grid_halo 1.89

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
# about 0.4), where route-3-top left 2,372 of its 2,974 violations at iteration 5. Spreading the
# band 2.2 times in height (place_spread.tcl, place-22-top) moved the violations into the row
# above it, which was already the strip's densest: route-5-top left 9,875 after iteration 5,
# 6,061 of them at y = 20 to 25 um, where the cells stood at 0.74 to 0.86 density with 800 to
# 1,000 signal pins a tile after the repairs. The spread is off (no place_spread_* settings).
# Most violations at the band are end-of-line keep-out and shorts on M2 to M4 at the pins of the
# band's many-input cells, 333 pairs of which stood two sites apart in place-15. These masters
# keep three free sites on each side in every legalization (place-17-top's placement; the
# padding moves the cells within their tiles, so the census and the timing are place-15's).
set place_pad_masters {^(OA22|OA33|OA222|OA211|AO222|AO22|AO33|AND4|AND5|OR4|OR5)x}
set place_pad_sites 3
# Routability-driven placement inflated nothing (its estimate overflows 55% of the tiles,
# place-16-top), legalization padding found room in place (place-17-top), a density of 0.50
# moved the band west at the same count (-93.4 ps, place-19-top), and a spread of 1.7 both ways
# with 40 a tile cost -162.7 ps on the tenant deficit update (place-21-top).
# The read multiplexer keeps its own density wherever the placement puts it: with a partial
# blockage over the band alone it moved as a block into the rows above it or west of it, at 777 to
# 837 signal pins a 10 x 5 um tile (place-26-top to place-31-top). Partial blockages over the
# band (65%) and over the rows above it (85%), held during the global placement only, spread it
# over the strip: at most 725 signal pins a tile and 8 tiles of the strip's 388 over 700, SS
# setup +30.4 ps (place-33-top; place-17-top: 848, and 18 tiles over 700, most in the band).
# The detailed route of that placement then found its densest tiles in the rows above the band
# (route-7-top, y = 20 to 30 um), and a third box over y = 30 to 40 um at 85% takes them to at
# most 707 pins, 3 tiles over 700, at +42.3 ps (place-37-top; 75% on the second box moved the
# logic back into the band, 800 pins, -29.0 ps, place-36-top). On the mended RTL the multiplexer
# stood east of the boxes (place-43-top: 11 tiles over 700, the densest 820 at x = 300 to 310 um,
# y = 20 to 25 um, the five densest within x = 290 to 320 um), and route-9-top left 5,516 of
# its 5,682 violations after iteration 7 in x = 260 to 320 um; the boxes now reach x = 325 um.
set place_partial_blockages {{205 1.08 325 21 65} {205 21 325 30 85} {205 30 325 40 85}}
set place_pins_again 1
set max_utilization 0.70
# One TIELO drove 29 loads, 15 of them output buffers along the north edge at 557 ps of slew at
# SS (signoff-top-3).
set place_tie_cells {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains 4
set scan_head_clock apb_pclk
set scan_never_last {*meta*}
# Each chain runs east through a band of the south strip and back west through a band of the
# north strip, so that both its ends lie beside its pins on the west edge.
set scan_loops 1
