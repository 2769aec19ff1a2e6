set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl

read_db $out_dir/$::env(STAGE).odb
foreach library [concat [corner_libraries $corner] $macro_libraries] {
  read_liberty $library
}
source flow/scripts/rc.tcl

# write_timing_model would count the ports' driving cell into every arc
set ::timing_model_view 1
read_constraints flow/sdc/$level.func.sdc
estimate_parasitics -placement

file mkdir $out_dir/views
write_timing_model -library_name ${level}_$corner $out_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
