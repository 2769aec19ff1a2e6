set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

# timing of the final database at every corner, on its extracted parasitics
read_db $out_dir/6_final.odb
read_corners $report_corners
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
foreach corner $report_corners {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}
check_constrained
report_clock_tree $report_corners $out_dir/reports/6_final_clock.txt
report_timing_summary $report_corners $out_dir/reports/6_final_timing.txt
report_design_area
write_sdc -no_timestamp $out_dir/6_final.sdc
