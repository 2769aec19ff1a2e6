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
# The parasitics come first, and once more after the constraints, as in the ECO stage: the
# constraints' port budgets count from the mean clock arrival that they measure as they are read,
# and the timer keeps each net's reduced model from that measurement, which the constraints'
# later set_load does not reach.
foreach corner $report_corners {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}
read_constraints flow/sdc/$level.func.sdc
foreach corner $report_corners {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}
check_constrained
report_clock_tree $report_corners $out_dir/reports/6_final_clock.txt
report_timing_summary $report_corners $out_dir/reports/6_final_timing.txt
report_design_area
write_sdc -no_timestamp $out_dir/6_final.sdc
