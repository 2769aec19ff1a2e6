# clock tree
set repair_corners {SS FF}
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 60
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx8_ASAP7_75t_L
# The slices' pins are fed by buffer chains, for which 0.6 ps/um is the estimated delay and 50 um
# the buffer spacing. Each further buffer at a chain's end adds about 15 ps.
set block_feed_speed 0.6
set block_feed_segment 50
set block_pad_delay 15
# One tree in each strip (strip_trees.tcl): the north strip's from a buffer beside the clock
# port in the north-west corner, the south strip's from the end of a trunk of buffers 50 um
# apart down the channel west of the first slice, 6 um from the die's edge. The earlier root is
# padded by BUFx16f buffers of about 15 ps each. The clock nets get no non-default rule in this
# first pass: with the rules the global router, short of capacity, took them off round after
# round (GRT-0273) and did not finish (runs/top-route.rst).
set clock_strip_trees 1
set strip_channel_trees 1
set strip_trunk_to_middle 1
set clock_port clk
set strip_trunk_x 6.0
set strip_trunk_segment 50
set strip_trunk_buffer BUFx16f_ASAP7_75t_L
set strip_pad_delay 15
set cts_apply_ndr none
# The builder left the registers from 76 ps before to 71 ps after their mean at SS, and port
# registers up to 51 ps early (runs/top-route.rst). Leaves clocked more than 30 ps early on
# average get BUFx4 pads, about 12 ps each, in up to three passes (leaf_balance.tcl).
set leaf_balance_tolerance 30
set leaf_pad_buffer BUFx4_ASAP7_75t_L
set leaf_pad_delay 12
set leaf_balance_passes 3
# Chains taken leaf by leaf once the tree stands (scan_reorder.tcl); a leaf on another parent
# counts as 10 um farther. The next leaf is the nearest of the first four left in the stitched
# order, so that each chain still ends at the west end of the north strip, beside its pin.
set scan_reorder_by_leaf 1
set scan_reorder_stray_penalty 10
set scan_reorder_window 4
set small_gate_sinks 8
set small_gate_buffer BUFx4_ASAP7_75t_L
set small_gate_bypass_root 1
# Tree buffers that the builder places in a slice, and leaf buffers in a channel with loads further
# away than this (um), move to their loads (cts.tcl).
set cts_pull_distance 40
# Leaves farther than this (um) from their registers' centre move to it (cts.tcl); on
# signoff-top-3's layout the next leaves after the four far ones stood 36 um or less away.
set cts_leaf_distance 50
# The request ports' clock gates take a copy beside each group of their registers (cts.tcl). The
# merge's gates stay: copies of them, fed from the north strip's leaf nets, clocked their
# registers 120 ps after the mean on average.
set cts_clone_gates {u_scheduler.u_request.g_port*.u_gate.u_icg}
set cts_clone_radius 20
set cts_clone_feed_distance 40
# Clock gates with few registers keep the tree the builder gives them: without it
# (cts_gate_min_tree_sinks 9, cts-7-top) the builder did not count the gates' own delay, and the
# shadow's and request stage's registers were clocked up to 69 ps after the mean, port
# registers 53 ps.

# timing repair
set setup_margin 5
set hold_margin 10
# The asynchronous resets and their clocks, whose removal is checked in shift.
set async_resets {rst_n core_clk apb_presetn apb_clk}
# Detailed routing lengthened some nets past the slew limit after a repair without margin.
set repair_slew_margin 20
# Every scan flop's SI is timed for hold, and most need a delay cell, so the repair may add
# buffers up to half the instance count.
set hold_buffer_percent 50
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The buffer that takes a signal net round a slice through a strip (detour.tcl): the way round
# adds up to about 2 x 60 um of wire to the straight line across.
set detour_buffer BUFx8_ASAP7_75t_L

# global route
set min_clock_routing_layer M4
set routing_layer_adjustment 0.25
# The overflow left in the south strip is on the horizontal layers (cts-7-top: M2 26, M4 55,
# M6 12 of 93), while M5 and M7 are 9% and 1% used; the upper layers keep less in reserve. The
# shadow's clock nets cross the strip's middle on M4 and M6, the clock layers, and a reserve of
# 0.05 there left a first-round overflow of 145 against 359 at 0.10 (trials on place-42-top's
# tree with the gates' roots taken out; clock nets on M2 and M3 too left 56, but took 38,000 um
# of the tree's wire off M4 and M5).
set routing_layer_adjustments {M4 0.05 M5 0.10 M6 0.05 M7 0.10}
# The global route goes on with overflow, so that its database and congestion map can be
# judged; the detailed route is started only from a global route without overflow, and then
# runs to convergence.
set route_overflow_allowed 1
set route_congestion_iterations 10
# Pool 2's return queue (10 endpoints on grt-20-top) is timed through three detour buffers round
# the slices, with its launch 96 ps after its capture; its last -65.5 ps go to the routed
# database and its ECO stage.
set route_setup_allowance 70
# grt-4-top ended at -36.4 ps of hold at FF on 58 of the scheduler's request inputs, whose
# registers' clocks carry the derate on over 500 ps of tree while the setup budget of those
# ports leaves the repair no room; the routed database's ECO stage takes them.
set route_hold_allowance 40
# Hold is repaired on the routed database alone. The hold repair here put its buffers into the
# south strip, and the incremental routes after it and after the last slew repair ran over two
# hours in that strip's congestion before GRT-0232 stopped the stage (grt-19-top). The ECO stage
# repairs slew, capacitance, setup and hold on the extracted parasitics.
set route_repair_hold 0
set route_final_repair_design 0
# The detailed route ends after iteration 30. route-3-top's violations fell by 10 to 15% an
# iteration from iteration 5 on (2,974 to 2,035 by iteration 8), so the router's later iterations
# are left to the routed database's ECO stage.
set route_end_iteration 30
set antenna_diode ""

# routed database
set eco_setup_margin 2
set eco_hold_margin 5
# The ECO's route of the changed nets against the held wires of all others did not converge on
# route-8-top (eco-stage-1-top: 1,626 nets routed against 97,665 held, 8,010 violations after
# iteration 0, 58 after 24, 112 after 38), and the router checks no corner spacing against held
# wires; every net is routed again from its guides, as the detailed route converged from them.
set eco_route_all 1
# The kit update's replacement and repair steps route every net again too, for the corner spacing
# that the router does not check against held wires (the slice's kit ECO, signoff-slice-eco-1).
set kit_route_all 1
# Routing every net again after the repair left 58 pins over the slew limit at SS (signoff-top-3,
# worst 383 ps beside the tie nets). A 20% slew and capacitance margin in the ECO's repair
# (eco_repair_margin) buffered 138 nets with 89 buffers against 33 nets with 9, and that stage's
# route (eco-stage-4-top) took 32 iterations and 2 h 6 min to converge against 11 iterations and
# 59 min for eco-stage-3-top, its last violations in one 15 um box of the south band; the ECO
# keeps no margin.
# Each flavour's rows take their own fillers.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set report_corners {SS TT FF}
# The scheduler shadow's entries are four registers under a clock gate with two levels of BUFx4
# under it (the tree stage sizes the buffers under gates of at most eight registers to BUFx4).
# The four registers lie up to 66 um apart, the two levels took 117 ps at SS on signoff-top-3's
# layout, and the entries were the tree's latest registers (up to 896 ps against a mean of 712 ps;
# g_entry[27].format_q 50.5 ps over the mean against the port registers' 47.15 ps). An own timing
# of that layout with those 768 buffers sized to BUFx12f read the latest register at 842 ps and
# g_entry[27].format_q 32 ps over the mean. In the ECO stage (eco_clock_resize, eco-stage-5-top)
# the incremental global route of the changed nets had not finished after 46 minutes (the shadow
# stands in the south band), and the stage was stopped; the ECO sizes no tree buffer.
