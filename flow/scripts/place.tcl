set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/settings/$level.tcl

read_db $out_dir/2_floorplan.odb
foreach library [concat [corner_libraries SS] $macro_libraries [block_libraries SS]] {
  read_liberty $library
}
set block [ord::get_db_block]
source flow/scripts/rc.tcl
read_constraints flow/sdc/$level.func.sdc

# Scan enable and test mode are left free during repair, so that their trees are buffered
# and shift paths are repaired too. The report below holds them again, as sign-off does.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Partial placement blockages (place_partial_blockages: boxes {x1 y1 x2 y2 max_density}, in um
# and percent) take room from the global placement where the cells' pins are denser than the
# wires over them can reach. They stand during the global placement only and are removed before
# repair and legalization.
set partial_blockages {}
if {[info exists place_partial_blockages]} {
  foreach box $place_partial_blockages {
    lassign $box x1 y1 x2 y2 max_density
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setMaxDensity $max_density
    lappend partial_blockages $blockage
    puts "placement: partial blockage $x1 $y1 $x2 $y2 at $max_density%"
  }
}

# Cells are spread once without the pins, which then move next to their flops.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source flow/scripts/$level.pins.tcl

# A level whose wires crowd its horizontal layers spreads the crowded cells further
# (place_routability_driven).
set place_options {}
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend place_options -routability_driven
}
# Further options of the second pass (place_second_pass_options), such as starting it from the
# first pass's spread cells rather than from a new initial placement.
if {[info exists place_second_pass_options]} {
  lappend place_options {*}$place_second_pass_options
}
global_placement -timing_driven {*}$place_options -density $place_density -pad_left 1 -pad_right 1
foreach blockage $partial_blockages {
  odb::dbBlockage_destroy $blockage
}

# The timing-driven pass starts from a placement of its own and can take a port flop far from the
# pin that the first pass put beside it (place_pins_again places the pins once more, before the
# port buffers). At the top the scheduler's request flops moved 117 to 136 um west of their pins,
# to the shadow they read (place-40-top).
if {[info exists place_pins_again] && $place_pins_again} {
  source flow/scripts/$level.pins.tcl
}
if {[info exists place_spread_limit]} {
  source flow/scripts/place_spread.tcl
  spread_dense_cells $place_spread_pins $place_spread_limit $place_spread_factor $place_spread_tile
}
source flow/scripts/scan_stitch.tcl

# port buffers
buffer_ports -inputs -outputs

# Synthesis maps every constant of a kind to one tie cell, and the repair buffers no net that a
# tie cell drives, so each load gets a tie cell of its own beside it (place_tie_cells).
if {[info exists place_tie_cells]} {
  foreach tie_port $place_tie_cells {
    repair_tie_fanout -separation 1 $tie_port
  }
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
legalization_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# checks and timing at the slow corner
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_macros
check_supplies
check_constrained
estimate_parasitics -placement
file mkdir $out_dir/reports
set report $out_dir/reports/3_place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_db $out_dir/3_place.odb
write_verilog $out_dir/3_place.v
