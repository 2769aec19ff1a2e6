# A Verilog module may not hold a net and an instance of the same name, and a SPEF reader takes
# NAME:N for pin N of instance NAME: the clock-tree stage names the output net of each buffer it
# adds after the buffer, and such a net's parasitics were not read back (route-8-top's
# extraction: the south trunk's nets read with their pin capacitance alone, 2.3 fF for 50 um,
# so that the ECO stage timed its tree 120 ps early). Each such net takes the suffix _net (and
# underscores until the name is free). The order is the database's, so that the extraction and a
# stage that reads its parasitics, renaming the same database, reach the same names.
proc rename_shared_names {block} {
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
  return $renamed
}
