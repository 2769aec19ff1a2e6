set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
source flow/scripts/eco_route.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/5_2_route.odb
# the nets named as the extraction named them (net_names.tcl)
source flow/scripts/net_names.tcl
puts "eco: [rename_shared_names [ord::get_db_block]] nets renamed that shared an instance's name"
read_corners $repair_corners
set block [ord::get_db_block]
source flow/scripts/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
# The parasitics come first: the constraints' port budgets count from the mean clock arrival
# that the constraints measure as they are read (with the constraints read before the
# parasitics, the ECO stage and the final report took a reference register 12 ps later than
# signoff-top-3 did, and read the request inputs' hold 12 ps better). The timer keeps each net's
# reduced model from that measurement, which the constraints' later set_load does not reach, so
# the parasitics are read once more after the constraints.
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/5_2_route_$corner.spef
}
read_constraints flow/sdc/$level.func.sdc
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/5_2_route_$corner.spef
}
set_dont_use $dont_use_cells
file mkdir $out_dir/reports
report_timing_summary $repair_corners $out_dir/reports/5_3_eco_timing_before.txt

# what is left after routing, with scan enable and test mode free as in every repair
unset_case_analysis [get_ports {scan_en test_mode}]
set setup [lindex [slack_summary [lindex $repair_corners 0] max] 0]
set hold [tcl::mathfunc::min {*}[lmap corner $repair_corners {lindex [slack_summary $corner min] 0}]]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
puts "eco: setup wns $setup ps, hold wns $hold ps, $electrical slew, capacitance and fanout violations"

if {$setup >= 0 && $hold >= 0 && !$electrical} {
  puts "eco: nothing to repair, the routed database is passed on unchanged"
  file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
  # the copy keeps the routed database's date, which make would take as out of date
  file mtime $out_dir/5_3_eco.odb [clock seconds]
  exit
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock tree buffers sized on the routed database, before the repair times the tree again:
# eco_clock_resize lists {pattern from to}, and the tree buffers whose names match and whose
# master is `from` get master `to`. Each pattern must match.
if {[info exists eco_clock_resize]} {
  foreach {pattern from to} $eco_clock_resize {
    set master [[ord::get_db] findMaster $to]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $from} {
        $inst swapMaster $master
        incr count
      }
    }
    if {!$count} {
      error "eco: no $from tree buffer matches $pattern"
    }
    puts "eco: $count tree buffers matching $pattern from $from to $to"
  }
}

# A leaf buffer of the tree (a tree buffer that drives no buffer) farther than
# eco_clock_leaf_distance um from the centre of its loads is moved to that centre; it counts as
# changed, so that it is legalized and its nets are routed again. The tree stage left four leaves
# of the north strip's register tree 80 to 106 um from their registers, which stand in the channel
# between slices 0 and 1 (signoff-top-3: 33 of the 43 register clock pins over 60 ps of slew at
# TT, up to 146.8 ps).
if {[info exists eco_clock_leaf_distance]} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        set loads {}
        break
      }
      lappend loads $load
    }
    if {![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
    if {$distance > $eco_clock_leaf_distance} {
      puts [format "eco: leaf %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance [llength $loads]]
      $inst setLocation $centre_x $centre_y
      dict unset before [$inst getName]
      incr moved
    }
  }
  puts "eco: $moved tree leaves moved"
}

# Synthesis maps every constant to one tie cell of each kind, and the repair buffers no net that a
# tie cell drives: at the top the zero bits of the result header reached their output buffers
# along the die's north edge at 557 ps of slew at SS (signoff-top-3). With eco_tie_cells, each
# load gets a tie cell of its own beside it.
if {[info exists eco_tie_cells]} {
  foreach tie_port $eco_tie_cells {
    repair_tie_fanout -separation 1 $tie_port
  }
}
# A level's settings may keep a slew and capacitance margin (eco_repair_margin, percent) for the
# wires that the route after the repair lengthens.
set design_margins {}
if {[info exists eco_repair_margin]} {
  set design_margins [list -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin]
}
repair_design {*}$design_margins
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_reset_hold $async_resets $eco_hold_margin $eco_setup_margin $hold_buffer_percent $hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The global route's repairs and those above can take out a buffer that carries a net round a
# hardened block (detour.tcl); each net left across a block gets its way round again here, and
# its buffer is legalized and routed with the other changed cells. A level without hardened
# blocks has no detour_buffer.
if {[info exists detour_buffer]} {
  source flow/scripts/detour.tcl
  detour_block_crossings $detour_buffer detour_eco
}

# The power grid built again with another macro halo (eco_grid_halo), before the route. The
# floorplan cuts the rows one macro halo from each macro and the grid's straps one halo from it
# too, so the rail along the cut, on the row next to the macro, met no strap and was fed only
# along M1 and M2 from the channels between the slices (signoff-top-3: VSS 12.3% on the rows
# under and over the slices). One row less of halo takes the straps across that rail.
if {[info exists eco_grid_halo]} {
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  set floorplan_halo $macro_halo
  set macro_halo $eco_grid_halo
  source flow/scripts/$level.pdn.tcl
  set macro_halo $floorplan_halo
}

route_changes $before $out_dir/reports/5_3_eco [expr {[info exists eco_route_all] && $eco_route_all}]

write_db $out_dir/5_3_eco.odb
