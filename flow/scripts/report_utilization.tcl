set level $::env(LEVEL)
set report $::env(REPORT)
source flow/settings/$level.tcl
set failures {}
set lines {}

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc fail {text} {
  global failures
  lappend failures $text
  note "FAIL $text"
}

# Cells and memories count as used area. A hardened level below is taken out of both the
# used area and the core, so that the top is judged on its strips and channels.
proc measure {odb} {
  if {![file readable $odb]} {
    error "no database $odb"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$odb holds no design"
  }
  set block [$chip getBlock]
  set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "$odb has no core area"
  }
  set figures [dict create core $core_area cells 0.0 memories 0.0 blocks 0.0 cell_count 0 placed 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isPlaced]} {
      dict incr figures placed
    }
    if {[$master getType] eq "CORE_SPACER"} {
      # fillers take the room that is left
      continue
    }
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
      dict set figures memories [expr {[dict get $figures memories] + $area}]
    } elseif {[$master isBlock]} {
      dict set figures blocks [expr {[dict get $figures blocks] + $area}]
    } else {
      dict set figures cells [expr {[dict get $figures cells] + $area}]
      dict incr figures cell_count
    }
  }
  set instances [llength [$block getInsts]]
  dict set figures instances $instances
  set free [expr {$core_area - [dict get $figures blocks]}]
  dict set figures utilization [expr {([dict get $figures cells] + [dict get $figures memories]) / $free}]
  odb::dbDatabase_destroy $db
  return $figures
}

proc describe {label odb figures} {
  note [format "%s %s: core %.1f um2, cells %.1f um2 (%d), memories %.1f um2, hardened blocks %.1f um2, utilization %.2f%%" \
    $label $odb [dict get $figures core] [dict get $figures cells] [dict get $figures cell_count] \
    [dict get $figures memories] [dict get $figures blocks] [expr {100 * [dict get $figures utilization]}]]
}

# starting utilization, at the floorplan
set start_odb $::env(START_ODB)
set start_target $::env(START_UTILIZATION)
if {[catch {measure $start_odb} start]} {
  fail "start: $start"
} else {
  describe start $start_odb $start
  if {$start_target eq ""} {
    note "start: no target at this level, whose outline follows from the levels below and the channels"
  } else {
    set value [dict get $start utilization]
    if {abs($value - $start_target) > 0.01} {
      fail [format "start: utilization %.2f%% is not within 1 point of %.0f%%" [expr {100 * $value}] [expr {100 * $start_target}]]
    } else {
      note [format "start: utilization %.2f%% within 1 point of %.0f%%" [expr {100 * $value}] [expr {100 * $start_target}]]
    }
  }
}

# utilization at the stage given
set odb $::env(ODB)
if {[catch {measure $odb} stage]} {
  fail "stage: $stage"
} else {
  describe stage $odb $stage
  if {[dict get $stage placed] != [dict get $stage instances]} {
    fail "stage: [expr {[dict get $stage instances] - [dict get $stage placed]}] instances are not placed"
  }
  set value [dict get $stage utilization]
  if {$value > $max_utilization} {
    fail [format "stage: utilization %.2f%% above the flow's bound of %.0f%%" [expr {100 * $value}] [expr {100 * $max_utilization}]]
  } else {
    note [format "stage: utilization %.2f%%, at most %.0f%%" [expr {100 * $value}] [expr {100 * $max_utilization}]]
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
note "utilization $level: $verdict"
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
