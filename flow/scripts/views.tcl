set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl

read_db $out_dir/$stage.odb
foreach library [concat [corner_libraries $corner] $macro_libraries [block_libraries $corner]] {
  read_liberty $library
}
source flow/scripts/rc.tcl

# write_timing_model would count the ports' driving cell into every arc
set ::timing_model_view 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_constraints flow/sdc/$level.func.sdc
set parasitics $out_dir/${stage}_$corner.spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

file mkdir $out_dir/views
write_timing_model -library_name ${level}_$corner $out_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
