set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/3_place.odb
read_corners $repair_corners
set block [ord::get_db_block]
source flow/scripts/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_constraints flow/sdc/$level.func.sdc
set_dont_use $dont_use_cells

# The tree builder puts macros on a tree of their own, balanced against the clock gates rather
# than the registers, so the SRAMs' clock pins are taken off the net here and fed from the
# register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# The tree's limit on clock-pin slew is sign-off's.
set_max_transition -clock_path $clock_max_slew [all_clocks]

# Dummy loads are left out: with two corners loaded the builder finds no master for them (CTS-0118).
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# SRAM clocks
# Each SRAM gets a buffer of its own beside the leaf buffer of the register tree nearest to its
# clock pin, on a branch without a clock gate, and fed from the same net as that leaf. The SRAM
# is then clocked with the registers, and the upper levels of the tree keep their loads.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gated_branch {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set plain_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set drives_register 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register && ![gated_branch [[$inst findITerm A] getNet]]} {
    lappend plain_leaves $inst
  }
}

set index 0
foreach {iterm net} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance inf
  foreach buffer $plain_leaves {
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $buffer
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clocked from [$feed getName]"
  incr index
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

file mkdir $out_dir/reports
report_clock_tree $repair_corners $out_dir/reports/4_cts_clock_before_repair.txt
report_timing_summary $repair_corners $out_dir/reports/4_cts_timing_before_repair.txt

# setup and hold repair
# Scan enable and test mode are left free, so that shift paths get hold repair too. The hold
# buffers' delay cells are kept out of synthesis and setup repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_reset_hold $async_resets $hold_margin $setup_margin $hold_buffer_percent $hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_constrained
estimate_parasitics -placement
report_clock_tree $repair_corners $out_dir/reports/4_cts_clock.txt
report_timing_summary $repair_corners $out_dir/reports/4_cts_timing.txt
report_design_area

write_db $out_dir/4_cts.odb
