set level $::env(LEVEL)
set mode $::env(MODE)
set source_dir $::env(SOURCE_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

# final database with its parasitics, as in the final report
read_db $source_dir/6_final.odb
read_corners $report_corners
source flow/scripts/rc.tcl
set ::clock_tree_built 1
foreach corner $report_corners {
  read_spef -corner $corner $source_dir/6_final_$corner.spef
}

# The mode's constraints pick their reference pins from the built tree and name flops by
# query, so they are written out resolved, which a reader without the flow can load.
read_constraints flow/sdc/$level.$mode.sdc
write_sdc -no_timestamp $::env(OUT)
