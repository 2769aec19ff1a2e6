set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/net_names.tcl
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

# nets named as an instance take a suffix (net_names.tcl), before the database and the netlist
# are written
set renamed [rename_shared_names $block]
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
