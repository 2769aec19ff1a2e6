# Timing repairs shared by the clock-tree, global-route and ECO stages.

# The functional constraints give the asynchronous resets no hold (removal) check, since each
# reaches only its synchronizer. In shift the tester drives them against the clock with a
# minimum input delay of zero, so removal at the synchronizer's flops is checked there. That
# check is added here, the hold repair is run on it with scan enable and test mode free, and
# the functional exception is restored.
# resets: a list of port and clock pairs, as in the shift constraints.
proc repair_reset_hold {resets margin setup_margin buffer_percent hold_cells} {
  set ports {}
  foreach {port clock} $resets {
    lappend ports $port
  }
  unset_path_exceptions -hold -from [get_ports $ports]
  foreach {port clock} $resets {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin \
    -max_buffer_percent $buffer_percent
  set_dont_use $hold_cells
  set_false_path -hold -from [get_ports $ports]
}
