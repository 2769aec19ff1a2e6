set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set spef_name $::env(NAME)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

# timing of a database on parasitics extracted with one rule set, every corner
read_db $::env(ODB)
read_corners $report_corners
source $::env(RC_SCRIPT)
set ::clock_tree_built 1
# The parasitics come first: the constraints' port budgets count from the mean clock arrival
# that the constraints measure as they are read (with the constraints read before the
# parasitics, the ECO stage and the final report took a reference register 12 ps later than
# signoff-top-3 did, and read the request inputs' hold 12 ps better). The timer keeps each net's
# reduced model from that measurement, which the constraints' later set_load does not reach, so
# the parasitics are read once more after the constraints.
foreach corner $report_corners {
  read_spef -corner $corner $out_dir/${spef_name}_$corner.spef
}
read_constraints flow/sdc/$level.func.sdc
foreach corner $report_corners {
  read_spef -corner $corner $out_dir/${spef_name}_$corner.spef
}
check_constrained
report_timing_summary $report_corners $out_dir/${spef_name}_timing.txt
