set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set kit_dir $::env(KIT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
source flow/scripts/eco_route.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

# the replaced database on parasitics extracted with the derived rules
read_db $out_dir/5_3_kit.odb
read_corners $repair_corners
set block [ord::get_db_block]
source flow/scripts/eco_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
# The parasitics come first: the constraints' port budgets count from the mean clock arrival
# that the constraints measure as they are read (with the constraints read before the
# parasitics, the ECO stage and the final report took a reference register 12 ps later than
# signoff-top-3 did, and read the request inputs' hold 12 ps better). The timer keeps each net's
# reduced model from that measurement, which the constraints' later set_load does not reach, so
# the parasitics are read once more after the constraints.
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/5_3_kit_$corner.spef
}
read_constraints flow/sdc/$level.func.sdc
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/5_3_kit_$corner.spef
}
set_dont_use $dont_use_cells
set_dont_use [dict keys [read_banned $kit_dir/banned_cells.txt]]
file mkdir $out_dir/reports
report_timing_summary $repair_corners $out_dir/reports/5_4_kit_timing_before.txt

# what is left, with scan enable and test mode free as in every repair
unset_case_analysis [get_ports {scan_en test_mode}]
set setup [lindex [slack_summary [lindex $repair_corners 0] max] 0]
set hold [tcl::mathfunc::min {*}[lmap corner $repair_corners {lindex [slack_summary $corner min] 0}]]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
puts "eco: setup wns $setup ps, hold wns $hold ps, $electrical slew, capacitance and fanout violations"

if {$setup >= 0 && $hold >= 0 && !$electrical} {
  puts "eco: nothing to repair, the replaced database is passed on unchanged"
  file copy -force $out_dir/5_3_kit.odb $out_dir/5_4_kit.odb
  # the copy keeps the replaced database's date, which make would take as out of date
  file mtime $out_dir/5_4_kit.odb [clock seconds]
  exit
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_reset_hold $async_resets $eco_hold_margin $eco_setup_margin $hold_buffer_percent $hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

route_changes $before $out_dir/reports/5_4_kit [expr {[info exists kit_route_all] && $kit_route_all}]
write_db $out_dir/5_4_kit.odb
