# clock tree
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_max_slew 60
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx8_ASAP7_75t_L

# timing repair
set setup_margin 5
set hold_margin 12
# The asynchronous resets and their clocks, whose removal is checked in shift.
set async_resets {rst_n core_clk}
# Detailed routing lengthened some nets past the slew limit after a repair without margin.
set repair_slew_margin 20
# Every scan flop's SI is timed for hold, and most need a delay cell, so the repair may add
# buffers up to half the instance count.
set hold_buffer_percent 50
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# global route
set min_clock_routing_layer M4
set routing_layer_adjustment 0.25
set route_setup_allowance 20
set route_hold_allowance 5
set antenna_diode ""

# routed database
set eco_setup_margin 2
set eco_hold_margin 5
# The ECO's repair routes every net again from its guides: with the others held, its route of the
# 38 changed nets left corner-spacing markers against held wires on M2 and M3 (route-4, 3 and 9
# in the sign-off's 40 DRC windows), which the router does not check.
set eco_route_all 1
# The kit update's route: every net is routed again from its guides, since with the other wires
# held the router checked no corner spacing against them (53/39/5 on M2/M3/M4 at sign-off,
# signoff-slice-eco-1), and routing their neighbours too only moved the border (96/132/6,
# signoff-slice-eco-2).
set kit_route_all 1
# Each flavour's rows take their own fillers.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set report_corners {SS TT FF}
