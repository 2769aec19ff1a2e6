yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/settings/$level.tcl
file mkdir $out_dir/reports

# cells and macros as black boxes
set slow_libraries [corner_libraries SS]
foreach library [concat $slow_libraries $macro_libraries] {
  read_liberty -lib -overwrite $library
}

# elaboration
# A hardened level below is read from its RTL for its ports only and stays a black box,
# without the parameters that its own synthesis already applied.
set blackbox_args {}
foreach name $blackbox_levels {
  lappend blackbox_args --blackboxed-module $name
}
# LANES comes from the RTL unless the make line gives another value for a trial
set parameter_args {}
if {$level eq "cre_slice" && $::env(LANES) ne ""} {
  lappend parameter_args -G LANES=$::env(LANES)
}
read_slang --top $level {*}$parameter_args --ignore-assertions {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $level
foreach name $blackbox_levels {
  setparam -unset LANES t:$name
}
chformal -remove

# generic synthesis, flat per level
synth -top $level -flatten -noabc
opt -purge

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# flops: no DFFHQx4, which has no scan twin
set seq_library [lsearch -inline $slow_libraries *SEQ_LVT*]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_library {*}$dont_use_args
opt
setundef -zero

# The adder map stays empty and all three flavours are offered, so that ABC maps the
# arithmetic for delay rather than into full adders.
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach library $slow_libraries {
  if {![string match *SEQ* $library]} {
    lappend liberty_args -liberty $library
  }
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period \
  -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
tee -o $out_dir/reports/1_synth_stat.txt stat {*}$liberty_args -liberty $seq_library

# cell census
set handle [open $out_dir/1_synth.v]
set netlist [read $handle]
close $handle
set total 0
set slvt 0
set flops 0
set complex_gates 0
set full_adders 0
set majority 0
foreach {match cell} [regexp -all -inline -line {^\s+([A-Za-z0-9]+_ASAP7_75t_[LRS]L?)\s} $netlist] {
  incr total
  if {[string match *_SL $cell]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops
  }
  if {[regexp {^(?:AOI|OAI)(\d+)} $cell -> digits]} {
    set inputs 0
    foreach digit [split $digits ""] {
      incr inputs $digit
    }
    if {$inputs >= 5} {
      incr complex_gates
    }
  }
  if {[string match FA* $cell]} {
    incr full_adders
  }
  if {[string match MAJ* $cell]} {
    incr majority
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set census [format "%s cells %d flops %d slvt %d (%.1f%%, limit 32%%) aoi_oai_5plus %d full_adders %d majority %d" \
  $level $total $flops $slvt $share $complex_gates $full_adders $majority]
set handle [open $out_dir/reports/1_synth_cells.txt w]
puts $handle $census
close $handle
puts $census
