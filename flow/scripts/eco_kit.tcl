set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set kit_dir $::env(KIT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/scripts/eco_route.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

# banned cells and their replacements, as written from the Liberty
proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
}

set banned [read_banned $kit_dir/banned_cells.txt]
set recipes {}
foreach line [read_lines $kit_dir/replacements.txt] {
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $fields 0] {
    replace {
      set current [lindex $fields 1]
      dict set recipes $current symmetric {}
      dict set recipes $current cells {}
    }
    symmetric {
      dict set recipes $current symmetric [lrange $fields 1 end]
    }
    cell {
      set pins {}
      foreach field [lrange $fields 2 end] {
        lappend pins {*}[split $field =]
      }
      set cells [dict get $recipes $current cells]
      lappend cells [list [lindex $fields 1] $pins]
      dict set recipes $current cells $cells
    }
  }
}

# The frozen database is timed on parasitics extracted with the derived rules, as after the
# update. Its slack orders the inputs of the replacements.
read_db $::env(FROZEN_ODB)
read_corners $repair_corners
set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/eco_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
# The parasitics come first: the constraints' port budgets count from the mean clock arrival
# that the constraints measure as they are read (with the constraints read before the
# parasitics, the ECO stage and the final report took a reference register 12 ps later than
# signoff-top-3 did, and read the request inputs' hold 12 ps better). The timer keeps each net's
# reduced model from that measurement, which the constraints' later set_load does not reach, so
# the parasitics are read once more after the constraints.
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/frozen_derived_$corner.spef
}
read_constraints flow/sdc/$level.func.sdc
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/frozen_derived_$corner.spef
}
set_dont_use $dont_use_cells
set_dont_use [dict keys $banned]
file mkdir $out_dir/reports
report_timing_summary $repair_corners $out_dir/reports/5_3_kit_timing_before.txt

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# replace every banned cell
set targets {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend targets $inst
  }
}
set missing {}
foreach inst $targets {
  if {![dict exists $recipes [[$inst getMaster] getName]]} {
    lappend missing [[$inst getMaster] getName]
  }
}
if {[llength $missing]} {
  error "eco: no replacement for [lsort -unique $missing]"
}

set cell_count 0
set net_count 0
set replaced {}
foreach inst $targets {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set recipe [dict get $recipes $master]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # The inputs that the function treats alike are reordered, the least slack to the last one,
  # which passes the fewest cells.
  set symmetric [dict get $recipe symmetric]
  if {[llength $symmetric]} {
    set order {}
    foreach pin $symmetric {
      set slack [get_property [get_pins [string map {[ \\[ ] \\]} $name]/$pin] slack_max]
      lappend order [list [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}] [dict get $nets $pin]]
    }
    foreach pin $symmetric entry [lsort -real -decreasing -index 0 $order] {
      dict set nets $pin [lindex $entry 1]
    }
  }

  # A cell whose output the banned cell left open is not made, nor one that fed only such cells.
  set plan {}
  foreach cell [dict get $recipe cells] {
    lassign $cell cell_master pins
    lappend plan [list $cell_master $pins [dict get $pins [output_pin [$db findMaster $cell_master]]]]
  }
  while 1 {
    set used {}
    foreach cell $plan {
      foreach {pin net_name} [lindex $cell 1] {
        if {$net_name ne [lindex $cell 2]} {
          dict set used $net_name 1
        }
      }
    }
    set kept {}
    foreach cell $plan {
      set target [lindex $cell 2]
      if {[string index $target 0] eq "@" ? [dict exists $used $target] : [dict get $nets $target] ne "NULL"} {
        lappend kept $cell
      }
    }
    if {[llength $kept] == [llength $plan]} {
      break
    }
    set plan $kept
  }

  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set local {}
  set created {}
  foreach cell $plan {
    lassign $cell cell_master pins
    incr cell_count
    set new [odb::dbInst_create $block [$db findMaster $cell_master] kit_update_$cell_count]
    foreach {pin net_name} $pins {
      if {[string index $net_name 0] eq "@"} {
        if {![dict exists $local $net_name]} {
          incr net_count
          dict set local $net_name [odb::dbNet_create $block kit_update_net_$net_count]
        }
        set net [dict get $local $net_name]
      } else {
        set net [dict get $nets $net_name]
      }
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    lappend created kit_update_$cell_count
  }
  lappend replaced [list $name $master $created]
}
global_connect
puts "eco: [llength $replaced] banned cells replaced by $cell_count cells"

set handle [open $out_dir/reports/5_3_kit_replaced.txt w]
foreach entry $replaced {
  puts $handle [join $entry " "]
}
close $handle

# The frozen check compares the logic in front of each register, so every register behind a
# replacement is named, found through logic, buffers and clock gates from the new cells.
set behind {}
set seen {}
set frontier {}
foreach entry $replaced {
  foreach name [lindex $entry 2] {
    lappend frontier [$block findInst $name]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach port [$net getBTerms] {
        dict set behind [$port getName] "output port"
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set load_master [[$load_inst getMaster] getName]
        if {[[$load_inst getMaster] isBlock]} {
          dict set behind [$load_inst getName] macro
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $load_master]} {
          dict set behind [regsub {\$.*$} [string map {\\ {}} [$load_inst getName]] ""] register
        } else {
          lappend next $load_inst
        }
      }
    }
  }
  set frontier $next
}
puts "eco: [dict size $behind] registers, ports and macros behind the replacements"

set handle [open $out_dir/frozen_except.toml w]
puts $handle "# written by flow/scripts/eco_kit.tcl: every register, port and macro behind a cell that"
puts $handle "# the kit update replaced ($out_dir/reports/5_3_kit_replaced.txt)"
puts $handle "\[frozen\]"
puts $handle "except = \["
dict for {name kind} $behind {
  puts $handle "  \"[string map {\\ \\\\ \" \\\"} $name]\",  # $kind"
}
puts $handle "\]"
close $handle

# Timing is repaired in the next stage, on parasitics extracted from this route.
route_changes $before $out_dir/reports/5_3_kit [expr {[info exists kit_route_all] && $kit_route_all}]
write_db $out_dir/5_3_kit.odb
