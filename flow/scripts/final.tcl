set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/settings/$level.tcl
source flow/settings/$level.route.tcl

read_db $out_dir/$::env(INPUT)
set block [ord::get_db_block]

# Every gap in the rows is filled, so that the wells and rails run through. Decaps are left
# out, since after routing their first metal can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_macros
check_supplies

# A Verilog module may not hold a net and an instance of the same name. The clock-tree stage
# names the output net of each buffer it adds after the buffer, so such nets take a suffix here,
# before the database and the netlist are written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: $renamed nets renamed that shared an instance's name"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v
