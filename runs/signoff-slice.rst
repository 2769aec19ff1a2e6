Sign-off of the routed slice
============================

ECO on the routed database (eco-1)
----------------------------------

``make slice-eco`` read the routed database with its extracted parasitics at SS and FF:

::

    eco: setup wns 21.3 ps, hold wns 4.8 ps, 31 slew, capacitance and fanout violations
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 3 cells added or resized
    eco: 6 nets routed again

The detailed route that followed did not keep the untouched wiring. It assigned tracks to all
140,863 vertical and 101,125 horizontal wires again, as the first route had, and ran for 80
minutes (313, then 269 violations after the first two iterations) before it stopped:

::

    [ERROR DRT-1231] Pin u_metadata.g_queue\[0\].value\[8\]$_DFF_P_/SE does not have access point

The pin is on the scan enable, which the ECO had not touched. The ECO stage now takes the wires of
a net named in DRT-1231 off and routes again, up to three times; that has not been run yet. A
route of only the changed nets, which would keep an ECO to minutes, is still to be found: the
router reads the global-route guides of every net from the database. The final database of this
record was therefore made with ``make slice-handoff ECO=0``, from the routed database as it is.

Whole sign-off
--------------

``signoff run`` on the final database from the routed database (DEF equal to that of
``build/cre_slice/6_final``), both modes and every corner, took 2 h 27 min with ``-j 2`` on a
shared machine, and ended ``SIGNOFF FAIL``: 22 checks passed, and mutants, structure, slack,
electrical and record failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +21.3 ps
   * - hold slack (worst)
     - -20.4 ps (removal of the reset in ``shift``)
   * - clock skew, port registers from the mean, clock slew at TT
     - 36.3 ps, 19.2 ps, 30.2 ps
   * - clock latency at SS
     - 281 ps
   * - utilization, placed cells, cell area
     - 58.4%, 32,264, 4,648 um2
   * - wire, vias, router violations, DRC (not stock)
     - 225,304 um, 312,372, 0, 0 (13,433 stock markers)
   * - power at TT, of which the SRAMs
     - 27.8 mW, 23.7 mW
   * - IR drop (limit 1.0%)
     - 0.974%, 6.8 mV

Failing items
-------------

``electrical``: slew over Liberty's 320 ps at 17 pins at SS, 19 at TT and 31 at FF, worst
``_29381_/A1`` at 363.5 ps (FF), in both modes. These are the misses that eco-1 repaired with two
buffers; the fix is in the database only once the ECO's route finishes.

``slack``: removal at the reset synchronizer in ``shift``, -20.4 ps at SS, -18.5 at TT, -16.3 at
FF (``rst_n -> u_reset_sync.meta/RESETN``, both synchronizer flops). In ``func`` the reset has no
hold or removal check (``set_false_path -hold``), but the shift constraints let the tester drive
it against the clock with a minimum delay of zero. Every repair in the flow reads the functional
constraints, so this check is never repaired. The fix is a hold repair with the shift constraints
after the functional one in the clock-tree and global-route stages, or a delay cell on ``rst_n`` by
ECO.

``structure``: 7 constant outputs (``out_header[3]``, ``[4]``, ``[5]``, ``[22]``, ``[23]`` and 2 more)
and 4 unread inputs (``in_tag[0]``, ``[1]``, ``[30]``, ``[31]``). They come from the RTL's header and
tag formats, and need either an ``[[allow]]`` with the format's reason or a change of the ports.

``mutants``: 23 of 30 caught in the all-module draw (85% needed); the survivors are listed in the
run's ``mutants/mutants.csv``. The bench, not the layout, decides this check.

``record``: ``runs/signoff.csv`` has no row for cre_slice yet; a run with ``--record`` on a passing
layout gives it.

Not checked: the antenna rules (the kit has none), the levels and goals (nothing to judge at this
level), and the DRC deck ran on 40 of the die's 198 windows.

Whole sign-off of route-3
-------------------------

``signoff run signoff/cre_slice.toml --record -j 4`` on the route-3 database at commit
``0873392`` (the flow of ``f2959e8``), both modes and every corner, took 2 h 52 min on a shared
machine and ended ``SIGNOFF FAIL``: 22 checks passed, gatesim failed, mutants stayed open, and
structure, slack, electrical and record failed only on their pending rows, under which nothing
failed any more. Those rows were removed. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (before the ECO)
     - route-3
   * - setup slack, worst mode and corner
     - +21.3 ps
     - +20.4 ps (func, SS)
   * - hold slack, worst
     - -20.4 ps (reset removal in shift)
     - +3.4 ps (FF, both modes)
   * - electrical misses
     - 17 to 31 slews
     - 0
   * - clock skew, port registers from the mean, clock slew
     - 36.3 ps, 19.2 ps, 30.2 ps
     - 38.6 ps, 21.0 ps, 48.7 ps
   * - clock latency at SS
     - 281 ps
     - 283 ps
   * - utilization, placed cells, cell area
     - 58.4%, 32,264, 4,648 um2
     - 58.8%, 33,778, 4,712 um2
   * - wire, vias, router violations, DRC
     - 225,304 um, 312,372, 0, 0
     - 226,627 um, 319,454, 0, 0
   * - power (TT), of which the SRAMs
     - 27.8 mW, 23.7 mW
     - 27.8 mW, 23.8 mW
   * - IR drop (limit 1.0%)
     - 0.974%
     - 0.511%, 3.6 mV
   * - coverage, lines and branches
     - 98.54%, 97.80% (top)
     - 99.36%, 98.86%

``gatesim``: all 18 items failed from the random starts (seed 1 and 2) and passed from all ones.
Each run stopped at time 0 on the testbench assertion of the slot channels
(``slice 1 returned slot 204, which was not out``): at the first clock edge of a gate-level start
the synchronized reset and the slot channels' port flops hold random values, so the check
judged a return before any reset. The assertion now waits for the first reset. With that fix,
``signoff run --only gatesim`` on the slice passed 18 of 18 items (313 s) and the top's function
check 14 of 14; the whole run was not repeated.

``mutants``: 23 of 30 caught (76.7%, 85% needed), two more proved equivalent; the survivors
include the scrubber's dirty-mark mutants, whose work is not seen at the ports (mutants.rst).

Whole sign-off of the slice at the RTL freeze (signoff-slice-4)
---------------------------------------------------------------

The slice was built again from ``f746159`` (the RTL of ``ec75bd5``, the flow whose global and
detailed route scripts gained the top's first-pass options, which the slice does not set; eight
threads for the detailed route). Its detailed route ended with no violations, and the final
database, timing (SS setup +20.4 ps, FF hold +3.4 ps at the final report) and all four views
equal those of route-3 byte for byte. ``signoff run signoff/cre_slice.toml --record -j 4`` then
took 46 min and ended:

::

    SIGNOFF OPEN cre_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  mutants      1 of 2 items passed, 2726 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    PASS  gatesim      18 of 18 items passed, 1987 s
    PASS  ir           2 of 2 items passed, 1713 s
            0.51114 % (at most 1), 3.58 mV at clkbuf_2_1__f_clk_regs (51.894, 44.01)
    PASS  coverage     3 of 3 items passed, 1402 s
            98.857 % (at least 90), 173 of 175 covered

Every check but mutants passes, gatesim included (18 of 18, with the assertion fix). Lines
99.36% and branches 98.86% covered; clock skew 38.6 ps and port registers within 21.0 ps of the
mean (sign-off's figures); the figures written to ``runs/signoff.csv`` equal those of the
route-3 run. The only open item is the mutant score, under its pending row.

The global-route, detailed-route, placement and clock-tree scripts changed at ``f746159`` and
``c90af46`` only by options that a level's settings must set, which the slice's do not. In this
build the slice's stage stamps were computed again from the new scripts instead of running those
stages again; a clean build runs them, with the same options as here.

At ``0ab159d`` the clock-tree script gained the strip trees, which only the top's settings turn
on, and its stamp was computed again the same way. A side run of the top's global route, started
from a second working copy whose build shared this build's slice folder, ran the slice's global
route again there (the same script for the slice but for an option the slice does not set) and
started its detailed route before it was stopped. The slice's global-route database in this
build is therefore that side run's; the stamps of the slice's global route, detailed route and
final stage were computed again from the committed scripts, and the slice's routed and final
databases, GDS and views are still those of the ``f746159`` rebuild.

Sign-off with the widened bench (signoff-slice-5)
-------------------------------------------------

``signoff run signoff/cre_slice.toml --record -j 4`` at ``c8ec66a`` on the same route-3 database,
both modes and every corner, 2,936 s on a machine shared with the top's detailed route:

::

    PASS  mutants      2 of 2 items passed, 2925 s
    PASS  gatesim      18 of 18 items passed, 2140 s
    PASS  drc          3 of 3 items passed, 2484 s
    SIGNOFF PASS cre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's new cases (runs/mutants.rst) bring the slice's draw to 26 of 30 in all modules and
16 of 20 in control logic; the survivors are the four scrubber, prefix-compare and bank-enable
mutants argued there. The figures written to ``runs/signoff.csv`` equal the earlier run's (power
27.772 mW, die 18,929 um2). The drc check ran the deck on 40 of the die's 198 windows, as
sign-off samples them. Since ``signoff-slice-4`` the slice's clock-tree stamp was computed again
twice for scripts that only the top's settings use, and the stage itself ran once, by make, with
a result identical byte for byte to an earlier copy (runs/top-route.rst, cts-5-top to cts-7-top).

Sign-off of route-4 (signoff-slice-6)
-------------------------------------

``signoff run signoff/cre_slice.toml -j 4`` at ``d01336c`` on route-4 (the slice of ``194e412``
with the bench of the mended top), both modes and every corner, about 47 minutes on a shared
machine:

::

    FAIL  routing      5 of 7 items passed, 1803 s
            fail rules/Corner_Spacing/M2: 8 ... _14206_ and net2597 at 48.593 103.815 um ...
            fail rules/Corner_Spacing/M3: 16 ... _13700_ and net11261 at 41.895 100.891 um ...
    FAIL  drc          3 of 5 items passed, 2240 s
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    PASS  mutants      2 of 2 items passed, 2752 s
    FAIL  record       24 of 25 items passed
            fail wire_length_um: 2.542e+05, recorded as 2.2663e+05 (within 4.53e+03)
    SIGNOFF FAIL cre_slice (not signed off): 26 passed; failed: routing, drc, record

Route-3 had left the ECO stage nothing to repair. Route-4's ECO repaired 90 slew, capacitance and
fanout violations with five cells and routed the 38 changed nets against the other 34,420 held
as special wiring, against which the router checks no corner spacing: the markers lie between a
routed net and a held one (net11260, net11261, net2597). The slice's ECO now routes every net
again from its guides (``eco_route_all``), as the top's ECO and both kit updates do, and the
stage was run again from route-4's routed database. The record check compares with route-3's
figures: the mended slice's wire is 12% longer, and a recording run on the new layout replaces
them. Bench, gatesim (22 of 22), equivalence, timing at every corner, IR, power (27.876 mW) and
mutants (the four survivors of signoff-slice-5) pass.

Sign-off of route-4 after its ECO (signoff-slice-7)
---------------------------------------------------

``signoff run signoff/cre_slice.toml --record -j 4`` at ``5062b09`` on route-4 with its ECO stage
routing every net again, both modes and every corner, about 50 minutes beside two top trials:

::

    PASS  routing, drc (3 of 3), lvs (7 of 7), slack (45 of 45), electrical (13 of 13), ir (0.49%)
    PASS  mutants      2 of 2 items passed, 2689 s
    PASS  bench        14 of 14 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS cre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing the ECO's nets with all others took the corner-spacing markers out. The run wrote 23
figures to ``runs/signoff.csv`` in place of route-3's: SS setup slack 6.2 ps, hold 7.5 ps, power
27.876 mW, wire 254,152 um, 25,028 cells. The mutants' survivors are the four of
signoff-slice-5.

Sign-off of route-4 built again (signoff-slice-8)
-------------------------------------------------

``signoff run signoff/cre_slice.toml -j 3`` at ``c605bbe`` (the run that ``make signoff`` makes,
without ``--record``) on route-4 built again from the RTL in an empty build folder
(``6_final.odb`` sha1 ``dedafc72``, runs/routing.rst), both modes, every corner, with the bench of
the current RTL, 2,025 s beside the top's placement and the slice's kit-update ECO:

::

    PASS  lock, size, structure, design, placement, crossings, lvs, equiv, parasitics,
          electrical, slack, corners, grid, macros, routing, bench (14 of 14), exceptions,
          constrained, clocks, sdc, coverage, power, ir, rtl, gatesim (22 of 22), drc,
          mutants, goals, record (25 of 25)
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS cre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (``report.json``): setup slack 6.182 ps, hold slack 7.498 ps, power 27.876 mW, IR drop
0.488%, lines 99.36% and branches 99.43% covered, mutants 86.7% (26 of 30) and 80% (16 of 20), wire
254,152 um; the record check finds every main figure within 2% of ``runs/signoff.csv``. The
survivors (the run's notes) are, in all modules, the scrubber's abort-keep term held at 0 and
inverted, its dirty clear held at 0 and a propagate bit of lane 1's prefix compare; in control
logic, bank 1's scrub write held at 0 in the bank enable, lane 0's adder reset in the metadata's
contribution decision, the scrubber's clear-slot compare held at 0 and its first-one select's
found output held at 0.
