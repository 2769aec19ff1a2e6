set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
source flow/scripts/eco_route.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/5_2_route.odb
# the nets named as the extraction named them (net_names.tcl)
source flow/scripts/net_names.tcl
puts "eco: [rename_shared_names [ord::get_db_block]] nets renamed that shared an instance's name"
read_corners $repair_corners
set block [ord::get_db_block]
source flow/scripts/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/5_2_route_$corner.spef
}
set_dont_use $dont_use_cells
file mkdir $out_dir/reports
report_timing_summary $repair_corners $out_dir/reports/5_3_eco_timing_before.txt

# what is left after routing, with scan enable and test mode free as in every repair
unset_case_analysis [get_ports {scan_en test_mode}]
set setup [lindex [slack_summary [lindex $repair_corners 0] max] 0]
set hold [tcl::mathfunc::min {*}[lmap corner $repair_corners {lindex [slack_summary $corner min] 0}]]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
puts "eco: setup wns $setup ps, hold wns $hold ps, $electrical slew, capacitance and fanout violations"

if {$setup >= 0 && $hold >= 0 && !$electrical} {
  puts "eco: nothing to repair, the routed database is passed on unchanged"
  file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
  # the copy keeps the routed database's date, which make would take as out of date
  file mtime $out_dir/5_3_eco.odb [clock seconds]
  exit
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Synthesis maps every constant to one tie cell of each kind, and the repair buffers no net that a
# tie cell drives: at the top the zero bits of the result header reached their output buffers
# along the die's north edge at 557 ps of slew at SS (signoff-top-3). With eco_tie_cells, each
# load gets a tie cell of its own beside it.
if {[info exists eco_tie_cells]} {
  foreach tie_port $eco_tie_cells {
    repair_tie_fanout -separation 1 $tie_port
  }
}
# A level's settings may keep a slew and capacitance margin (eco_repair_margin, percent) for the
# wires that the route after the repair lengthens.
set design_margins {}
if {[info exists eco_repair_margin]} {
  set design_margins [list -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin]
}
repair_design {*}$design_margins
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_reset_hold $async_resets $eco_hold_margin $eco_setup_margin $hold_buffer_percent $hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

route_changes $before $out_dir/reports/5_3_eco [expr {[info exists eco_route_all] && $eco_route_all}]

write_db $out_dir/5_3_eco.odb
