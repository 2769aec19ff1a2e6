set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/settings/$level.tcl

# libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach library [concat [corner_libraries SS] $macro_libraries [block_libraries SS]] {
  read_liberty $library
}
read_verilog $out_dir/1_synth.v
link_design $level
set block [ord::get_db_block]

source flow/scripts/scan_swap.tcl

# outline, macros and pins
source flow/scripts/$level.floorplan.tcl

# Rows are cut one halo around every macro, which keeps cells out of its pin channel.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# power grid
source flow/scripts/$level.pdn.tcl

source flow/scripts/checks.tcl
check_macros
check_supplies

write_db $out_dir/2_floorplan.odb
report_design_area
