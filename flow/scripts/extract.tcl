set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
source flow/scripts/libraries.tcl

# The extraction drops the router's patches from the database, so this session writes only
# parasitics. The kit has one rule set, so every corner gets the same extraction.
read_db $out_dir/$stage.odb
# the same names as the stage that reads these parasitics gives the nets (net_names.tcl)
source flow/scripts/net_names.tcl
puts "extract: [rename_shared_names [ord::get_db_block]] nets renamed that shared an instance's name"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $out_dir/${stage}_$corner.spef
}
