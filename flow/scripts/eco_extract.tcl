set out_dir $::env(OUT_DIR)
set spef_name $::env(NAME)
source flow/scripts/libraries.tcl

# As in extract.tcl, this session writes only parasitics, and every corner gets the one rule set.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
foreach corner $::env(CORNERS) {
  write_spef $out_dir/${spef_name}_$corner.spef
}
