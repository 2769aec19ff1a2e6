Mutants of the top's bench
==========================

``signoff run signoff/cre_top.toml --only mutants`` draws 30 mutants over all modules and 20 more
in control logic and runs the nine bench runs against each. The first run, on commit 708a265's
bench, caught 21 of 30 and 15 of 20. New cases then went into the directed and review runs: a
readback of quota and quantum values with bit 3 clear and the deficits after two refills, a
request for every collective right after a core reset expecting the disabled status, and a case
that holds all 256 slots of every pool, completes them in four orders and grants all 1,024 again
with exact free and open counts.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - time
   * - 708a265
     - 21
     - 15
     - 678 s at -j 8
   * - c1f2428
     - 24
     - 16
     - 1,046 s at -j 5 in CI

The new cases caught four survivors: the collective shadow's enable (mutant 0), the scrubber's
lowest-slot search (10), tenant 0's quantum bit 3 (24) and pool 2's free-list head pointer (94).
The six left in the all-module draw were each run against all nine runs, and none changes what
the ports show: three scrubber mutants (5, 18, 97) only change which idle cycle zeroes a bank or
add a write one cycle before the first write-back, and a first contribution never reads the bank;
the BF16 write-back reservation (20, 96) never holds a start at two lanes because the start
spacing already keeps it clear; slice 1's reset synchronizer (4) releases one cycle early while
``core_ready`` waits for the slowest slice; an inverted clock on one input-buffer entry (8) loads
a value half a cycle early that no reader samples; and the free-list SRAM's enable stuck at one
(19) repeats an idle access. The all-module draw is therefore listed as open.
