set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/4_cts.odb
read_corners $repair_corners
source flow/scripts/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
if {[info exists routing_layer_adjustments]} {
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# Boxes where the detailed route finds less room than the layers' adjustment leaves
# (routing_region_adjustments: a list of box {x0 y0 x1 y1} in um, layer, adjustment).
if {[info exists routing_region_adjustments]} {
  foreach {box layer adjustment} $routing_region_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
pin_access
file mkdir $out_dir/reports

# The tree stage gives every net that must go round a hardened block its way round; one
# left here would overflow the global route over the block (grt-10-top).
source flow/scripts/detour.tcl
if {[detour_block_crossings ""]} {
  error "global route: nets cross a hardened block (see the lines above)"
}

# Any overflow stops the stage here, before the long detailed route, unless the level's
# settings allow it (route_overflow_allowed), for a first pass whose detailed route is left to
# resolve what the global router could not. The overflow left is then in the congestion report.
set congestion $out_dir/reports/5_1_grt_congestion.rpt
# the router writes these reports only where it leaves overflow
file delete -force {*}[glob -nocomplain $out_dir/reports/5_1_grt_congestion*.rpt]
set overflow_allowed [expr {[info exists route_overflow_allowed] && $route_overflow_allowed}]
set congestion_options {}
set congestion_iterations 100
if {$overflow_allowed} {
  set congestion_options -allow_congestion
  set congestion_iterations $route_congestion_iterations
}
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations \
    {*}$congestion_options -verbose} message]} {
  write_db $out_dir/5_1_grt_failed.odb
  error "global route: $message (see $congestion)"
}

# electrical and timing repair on global-route parasitics
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
# Detailed routing lengthens wires, so slew and capacitance are repaired here with a margin.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
global_route -start_incremental
legalization_padding
detailed_placement
global_route -end_incremental {*}$congestion_options \
  -congestion_report_file $out_dir/reports/5_1_grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A level's settings may leave hold to the routed database's ECO stage (route_repair_hold 0).
set repair_hold [expr {![info exists route_repair_hold] || $route_repair_hold}]
if {$repair_hold} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  repair_reset_hold $async_resets $hold_margin $setup_margin $hold_buffer_percent $hold_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_options \
  -congestion_report_file $out_dir/reports/5_1_grt_congestion_repair_timing.rpt
# The incremental routes after the repairs can take a long net round a crowded area: on the top
# (grt-7-top) an input buffer then drove 50.8 fF to its port register 136 um away, at 780 ps of
# slew against the 320 ps limit and -98.8 ps of setup. With route_final_repair_design, slew and
# capacitance are repaired once more on the last global route.
if {[info exists route_final_repair_design] && $route_final_repair_design} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
  detailed_placement
  global_route -end_incremental {*}$congestion_options \
    -congestion_report_file $out_dir/reports/5_1_grt_congestion_final_repair.rpt
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode, so on ASAP7 the check finds
# nothing and no repair runs.
if {[check_antennas -report_file $out_dir/reports/5_1_grt_antennas.txt]} {
  repair_antennas $antenna_diode -iterations 3
  check_antennas -report_file $out_dir/reports/5_1_grt_antennas.txt
}

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_clock_tree $repair_corners $out_dir/reports/5_1_grt_clock.txt
report_timing_summary $repair_corners $out_dir/reports/5_1_grt_timing.txt
report_design_area

# Detailed routing starts only from a global route whose timing is nearly met.
write_db $out_dir/5_1_grt.odb
set setup [lindex [slack_summary [lindex $repair_corners 0] max] 0]
set hold [tcl::mathfunc::min {*}[lmap corner $repair_corners {lindex [slack_summary $corner min] 0}]]
puts "global route: setup wns $setup ps, hold wns $hold ps"
if {$setup < -$route_setup_allowance || ($repair_hold && $hold < -$route_hold_allowance)} {
  file rename -force $out_dir/5_1_grt.odb $out_dir/5_1_grt_failed.odb
  error "global route: timing not met closely enough for detailed routing"
}
