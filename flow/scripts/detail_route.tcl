set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "detailed route: the database has no global route"
}
file mkdir $out_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set drc_report $out_dir/reports/5_2_route_drc.rpt
file delete -force {*}[glob -nocomplain $drc_report*]
# The router's violations are written after every iteration (5_2_route_drc.rpt-N.rpt), so that
# where they lie can be read while the route runs.
# A level's settings may end the router's search early (route_end_iteration), for a first pass
# that is to reach a database however many violations are left.
set end_iteration {}
if {[info exists route_end_iteration]} {
  set end_iteration [list -droute_end_iter $route_end_iteration]
}
detailed_route \
  -output_drc $drc_report \
  -output_maze $out_dir/5_2_route_maze.log \
  -drc_report_iter_step 1 \
  {*}$end_iteration \
  -verbose 1

if {[check_antennas -report_file $out_dir/reports/5_2_route_antennas.txt]} {
  repair_antennas $antenna_diode -iterations 3
  detailed_route \
    -output_drc $drc_report \
    {*}$end_iteration \
    -verbose 1
  check_antennas -report_file $out_dir/reports/5_2_route_antennas.txt
}

# violations left by the router
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $out_dir/reports/5_2_route_drc_count.txt w]
puts $handle "router violations $violations"
close $handle
puts "detailed route: $violations violations"
report_design_area

write_db $out_dir/5_2_route.odb
