Kit update by ECO
=================

The late kit update is taken by an ECO on each level's signed-off routed database
(``build/LEVEL/6_final.odb``), the slice first and then the top on the post-ECO slice's views and
GDS. The ECO is a set of stages in ``flow/eco.mk``, and everything it writes is under
``build/eco``. The frozen databases are read there and never made, so the ECO cannot start the
main flow. Each stage is stamped by the content of its inputs, as the main flow's are.

.. list-table::
   :header-rows: 1

   * - target or output
     - work
   * - ``make eco-kit`` (``build/eco/kit``)
     - banned cells and their replacements from the Liberty, layer RC and extraction rules with
       the pitch walk, and their comparison with the installed files
   * - ``frozen_installed_*.spef``, ``frozen_derived_*.spef``
     - the frozen database extracted with the installed and with the derived rules
   * - ``frozen_installed_timing.txt``, ``frozen_derived_timing.txt``
     - timing at SS, TT and FF before and after the update, with no change to the layout
   * - ``5_3_kit.odb``
     - every banned cell replaced, the new cells legalized with all other cells locked, and only
       the changed nets routed again
   * - ``5_4_kit.odb``
     - setup, hold and electrical repair on the parasitics extracted from ``5_3_kit``, with the
       same incremental route, or ``5_3_kit`` passed on when nothing is left to repair
   * - ``6_final.*``, ``views/``
     - the main flow's final stage, report, GDS and per-corner views (a session a corner), on
       parasitics extracted with the derived rules
   * - ``make eco-count-LEVEL``, ``make eco-report-LEVEL``
     - cells added, removed, resized and moved against the frozen database, nets routed again,
       banned cells left, the census of the netlist, and the three timing summaries

At the top, "before the update" uses the frozen slice's views and "after the update" the post-ECO
slice's, since the slice is updated first. ``make report-LEVEL BANNED=zero`` judges the ECO's
database, netlist and parasitics and also runs the count, which fails on any banned cell left, on
macros moved or unfixed, and on 10% or more of the instances changed.

Derived kit
-----------

``flow/scripts/eco_kit.py`` writes the derived files from the installed ones
(``$PLATFORM_DIR/setRC.tcl`` and ``rcx_patterns.rules``) with the factors of ``PITCH_WALK`` in
``flow/eco.mk``. In the extraction rules, the coupling and fringe columns of every OVER, UNDER,
DIAGUNDER and OVERUNDER table of metals 1 to 5 are scaled (1,400 rows), and the resistance
tables are copied unchanged. The comparison (``build/eco/kit/derived_kit.txt``) takes each layer's
``set_layer_rc`` values and the sums of the rule tables' entries:

.. list-table::
   :header-rows: 1

   * - layer
     - factor
     - C installed
     - C derived
     - C ratio
     - R ratio
     - rules C ratio
     - rules R ratio
   * - M1
     - 1.12
     - 1e-10
     - 1.12e-10
     - 1.1200
     - 1.0000
     - 1.1200
     - 1.0000
   * - M2
     - 1.12
     - 0.18454
     - 0.20669
     - 1.1200
     - 1.0000
     - 1.1200
     - 1.0000
   * - M3
     - 1.12
     - 0.15396
     - 0.17243
     - 1.1200
     - 1.0000
     - 1.1200
     - 1.0000
   * - M4
     - 1.06
     - 0.18943
     - 0.2008
     - 1.0600
     - 1.0000
     - 1.0600
     - 1.0000
   * - M5
     - 1.06
     - 0.17159
     - 0.18189
     - 1.0600
     - 1.0000
     - 1.0600
     - 1.0000
   * - M6, M7
     - 1.00
     - 0.17615, 0.14703
     - unchanged
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
   * - M8, M9
     - 1.00
     - not set
     -
     -
     -
     - 1.0000
     - 1.0000
   * - signal wire average
     - 1.12
     - 0.17332
     - 0.19412
     - 1.1200
     - 1.0000
     -
     -
   * - clock wire average
     - 1.12
     - 0.14455
     - 0.1619
     - 1.1200
     - 1.0000
     -
     -

The platform sets M1's layer capacitance to 1e-10 as a placeholder, so the estimates of placement
and repair see no M1 capacitance before or after the update. The platform's ``set_wire_rc``
averages cover several layers, and they take the larger factor. Via resistances are copied as
they are. The comparison fails on any ratio other than the factor, which was seen once by
comparing the installed files with themselves::

    FAIL M2: layer capacitance 0.184542 is not 1.12 x 0.184542
    FAIL M2: rules capacitance ratio 1.000000, not 1.12
    kit: FAIL

Banned cells
------------

The list is derived from the pins and functions of the installed Liberty (TT, LVT, RVT and SLVT),
by truth table. A cell is banned when its one output is negative unate in five or more inputs and
is neither a NAND nor a NOR (the AOI and OAI forms, A2O1A1O1I included), when it computes the
majority of three inputs or its inverse, or when its two outputs are majority and parity of three
inputs (a full adder). That gives 26 cells in each of the three flavours, 78 masters: AOI and OAI
221, 222, 311, 321, 322, 32, 331, 332, 333 and 33 (AOI221 in two sizes), A2O1A1O1Ixp25, FAx1,
MAJIxp5, MAJx2 and MAJx3. The list agrees with the census's rule on names
(``flow/scripts/report_cells.py``) for all 507 combinational cells. ``eco_kit.py banned --check``
compares a given list with the Liberty, and failed on a list with AOI221x1_ASAP7_75t_R left out
and AOI22x1_ASAP7_75t_R put in::

    FAIL AOI221x1_ASAP7_75t_R is banned (aoi_oai_5plus) and missing from banned_wrong.txt
    FAIL AOI22x1_ASAP7_75t_R is listed in banned_wrong.txt but is allowed
    banned: FAIL

Banned cells in the final netlists, counted with that list. The top's figure is a read-only count
of ``build/cre_top/6_final.v`` from the first pass (route-1-top), which holds the slices as macros.

.. list-table::
   :header-rows: 1

   * - cell
     - cre_slice (route-3)
     - cre_top (route-1-top)
   * - AOI221x1_ASAP7_75t_R
     - 4
     - 28
   * - AOI221x1_ASAP7_75t_SL
     - 8
     - 28
   * - MAJx2_ASAP7_75t_L
     - 4
     - 9
   * - MAJx2_ASAP7_75t_R
     - 44
     - 174
   * - MAJx2_ASAP7_75t_SL
     - 31
     - 228
   * - total (of logic cells)
     - 91 (of 33,778)
     - 467 (of 117,913)

Each banned master has a replacement by allowed cells of at most four inputs, in its own flavour,
none of them in the flow's ``dont_use_cells`` or in the banned list. AOI and OAI forms are
factored into AND and OR trees and covered with the fewest cells. Majority is ``a*b + c*(a+b)``
and a full adder adds ``(a^b)^c`` beside it, so the input ``c`` passes one cell, and the ECO
connects the input net with the least setup slack to it. The cell that drives the banned cell's
output has at least its drive. The two used in the design:

.. list-table::
   :header-rows: 1

   * - banned
     - replacement
   * - AOI221x1
     - AO22x1 (A1, A2, B1, B2) feeding NOR2x1 with C
   * - MAJx2
     - OR2x2 (A, B) feeding AO22x2 (A, B, C, and the OR)

All 78 replacements (``build/eco/kit/replacements.txt``) are checked by truth table against the
banned cell's Liberty function, every input combination, and the symmetry that the input
reordering relies on is checked too. With the NOR2 of AOI221x1_ASAP7_75t_R fed from B1 instead of C,
and the AO22 of MAJx2_ASAP7_75t_SL fed C twice, the check failed::

    FAIL AOI221x1_ASAP7_75t_R: output Y differs from '(!A1 * !B1 * !C) + (!A1 * !B2 * !C) + ...'
    FAIL MAJx2_ASAP7_75t_SL: output Y differs from '(A * B) + (A * C) + (B * C)'
    replacements: 78 recipes, FAIL

Routing only the changed nets
-----------------------------

The detailed router routes again every net that has a wire. With guides on every net it takes
all of them (eco-1 stopped after 80 minutes on DRT-1231, runs/signoff-slice.rst). With the
guides of untouched nets cleared, a probe with 41 nets unrouted still ran iteration 0 over the
whole die (32 minutes, 388 violations, against 11 for the same nets once the others were held),
so it was stopped.

The ECO now holds every untouched net out of the route. Its wire is detached from the net, its
shapes are added as special wiring, which the router treats as fixed, and its guides are kept
aside, and all of it is put back after the route. Three faults were met on the way:

- ``[ERROR DRT-0218] Guide is not connected to design`` for held nets, whose guides are now
  kept aside.
- A crash as the router wrote its access points (``odb::dbITerm::setAccessPoint``, signal 11),
  after a clean route. The access points stored by the first route are now removed before it.
- Held nets lost their wires, since the router keeps none that it did not route. The wire is now
  detached rather than left on the net.

The probe then routed its 41 nets in 488 s with no violation, and no other net's wire differed
from the frozen database (18 of the 41 came back with another wire). On the slice's ECO, the route ran 70 minutes without ending
with the new cells' pins under held wires, so nets with an M1 or M2 wire, or a via up to V2,
within 0.1 um of a changed cell are routed again too (322 nets). Iterations then ended at 743,
93, 38, 1, 1 and 0 violations.

The stage locks unchanged cells around the detailed placement, as ``flow/scripts/eco.tcl``
does. Unlocking every locked cell afterwards took the macros from LOCKED to PLACED, and the final
stage stopped with ``macros: u_banks.u_bank0.u_ram is not placed and fixed``. Only the cells that
the stage locked are unlocked now. The main flow's ECO stage (``eco.tcl``) had the same loop, which
had not stopped a run only because the slice's stage passed its database on unchanged. It now
places and routes its changes with the same procedure (``route_changes`` in
``flow/scripts/eco_route.tcl``), so it also routes only the changed nets.

Trial on a copy of the slice (kit-1)
------------------------------------

This is a trial on a copy. The frozen slice database (route-3,
``build/cre_slice/6_final.odb``, sha1 ``3b30e8dc``) was copied with its netlists and floorplan into
``/var/cache/cre/eco-work/build``, and ``make eco-report-cre_slice`` ran there with
``BUILD=/var/cache/cre/eco-work/build`` and ``flow/eco.mk`` included, four threads.
``build/cre_slice`` and ``build/cre_top`` were not written. The count:

::

    added 182 (182 replacement cells, 0 from repair)
    removed 91 (91 banned cells)
    resized 0
    moved 0
    changed 273 of 33783 instances, 0.81% (limit 10%)
    nets routed again 536, new nets 91
    banned cells left 0
    macros moved or unfixed 0
    count cre_slice: PASS

Of the 755 nets whose wires were taken off (433 on the changed cells, 322 over them), 536 came
back with another wire. The repair stage found nothing to do and passed ``5_3_kit`` on::

    eco: setup wns 8.8 ps, hold wns 4.1 ps, 0 slew, capacitance and fanout violations
    eco: nothing to repair, the replaced database is passed on unchanged

Worst slack in ps, on extracted parasitics. "Before" is the frozen database on the installed
rules, which gives the frozen flow's own final report to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - before the update
     - after the update
     - after the ECO
     - worst path after the ECO
   * - SS
     - setup
     - 20.4
     - 8.4
     - 8.8
     - ``u_rmw.issue_select[2]`` to ``u_rmw.g_lane[0].u_add.stage1_b[0]``
   * - SS
     - hold
     - 28.5
     - 28.4
     - 28.2
     - ``u_rmw.g_lane[0].u_add.in_valid`` to ``u_rmw.issue[2]``
   * - TT
     - setup
     - 164.3
     - 154.3
     - 154.9
     - ``out_data[48]`` to ``scan_out[0]``
   * - TT
     - hold
     - 17.0
     - 17.0
     - 17.1
     - ``u_input.g_entry[4].info_value[12]`` to ``u_input.g_entry[0].info_value[12]``
   * - FF
     - setup
     - 222.0
     - 213.8
     - 214.4
     - ``out_data[109]`` to ``scan_out[1]``
   * - FF
     - hold
     - 3.4
     - 4.1
     - 4.1
     - ``u_metadata.write_word[27]`` to ``u_metadata.u_meta.u_ram``

The update costs 12.0 ps of setup at SS on the bank select into the adder lanes' first stage
(``u_rmw.issue_select[0]`` to ``u_rmw.g_lane[1].u_add.stage1_b[0]`` before and after it), and the
replacements cost nothing measurable. In 67 of the 79 majority replacements the original C input
stayed on the direct input, and 12 were reordered by slack. The post-ECO netlist has no banned
cell (``report_cells.py --banned zero`` passes), 33,869 logic cells and 6.31% SLVT, and
utilization went from 58.79% to 58.84%. Port-register skew passed at SS, TT and FF (worst +16.0 ps
from the mean at FF). The replacement and route took 938 s (13 minutes of detailed route) in the
last of two runs, which wrote the same database, the repair stage 51 s, and the final stage,
extractions, report, GDS and views about 6 minutes.

``make report-cre_slice BANNED=zero`` on the copy passed the count, utilization and port skew,
and failed the census of the synthesized netlist (``1_synth.v``), which holds the 91 banned cells
as synthesized. The census reads that netlist with the same bar as the final one. The reports of
that target are written to ``build/cre_slice/targets`` whatever database they judge.

The count failed as it should on the frozen database against itself (``FAIL 91 banned cells
left``), on the post-ECO database with bank 2 set from LOCKED to PLACED (``FAIL macros moved or
unfixed``), and with a limit of 0.5% (``FAIL 0.81% of instances changed``).

Slice ECO in the project's tree (eco-2) and its sign-off (signoff-slice-eco-1)
---------------------------------------------------------------------------------

``make eco-report-cre_slice`` on ``build/cre_slice/6_final.odb`` (sha1 ``3b30e8dc``, route-3),
four threads, wrote the same count and timing as kit-1 (91 banned cells replaced, 273 of 33,783
instances changed, 0.81%; SS setup 20.4, 8.4 and 8.8 ps before the update, after it and after
the ECO; FF hold 3.4, 4.1, 4.1 ps), and ``count cre_slice: PASS``, ``cells cre_slice: PASS``.

``signoff run signoff/cre_slice_eco.toml --record -j 4`` on it ended SIGNOFF FAIL, 26 checks
passed, with three failures:

::

    FAIL  frozen       5 of 7 items passed
            fail logic: 483 changes: complete_format (its logic differs from u_sequencer.u_context_gate.u_icg.GCLK on), ...
            fail listed: 92 frozen.except names that match no change: kit_update_*, _24504_, ...
    FAIL  routing      5 of 8 items passed
            fail rules/Corner_Spacing/M2: 53 ...
            fail rules/Corner_Spacing/M3: 39 ...
            fail rules/Corner_Spacing/M4: 5 ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL cre_slice_eco (not signed off): 26 passed; failed: frozen, routing, drc

Equivalence, LVS, timing at every corner, IR, bench, gatesim and mutants passed.

The frozen check compares the logic in front of each register and names the registers whose
cone changed, while the except list named the replaced cells. The ECO stage now writes every
register reached from the new cells through logic, buffers and clock gates (483 on the slice,
no port or macro). ``signoff run --only frozen`` with that list passed (``logic: frozen.except
allows 483 changes``). The ECO stage was run again to write the list by script.

The corner-spacing violations lie between nets that the ECO routed and nets it held. The router
sees held nets as special wiring and checks no corner spacing against it. Its own checker in a
fresh session (``drt::check_drc``) finds them: 114 corner-spacing markers over the post-ECO
slice, none over the frozen one in the same 30 x 30 um window. Mending them in the stage was
tried and dropped:

- A second ``detailed_route`` in the same session fails (``[ERROR DRT-0053] updateGCWorker cannot
  find frNet in DRWorker``), and the checker in that session still sees the first route's state.
- One check of the whole slice took 30 GB and was stopped by the system's memory limit while the
  top's route ran. A 30 um window takes 5 GB and 16 to 58 s after the first.
- A round that routed the 72 nets of the 43 violations next to routed nets, with every other net
  held, had not finished after 40 minutes (582 violations after its first iteration). With the
  other nets marked do-not-touch instead of held, the router was at 30% of its first iteration
  after 15 minutes, since it still works over the whole die.

The routing and DRC failures stay open (pending rows ``cre_slice_eco:routing`` and
``cre_slice_eco:drc``).

Neighbours routed with the changed nets (eco-3, reverted)
---------------------------------------------------------

In this trial the ECO's route also took every net with a wire in a global-route cell that a routed net's
guides take, on the same layer, so that the held wires stay outside the cells the new wires use
and the router would check the spacing between the new wires and their neighbours. On the slice
that added 3,648 nets to the 755 of eco-2:

::

    eco: 322 nets over changed cells and 3648 in the routed nets' cells routed again, 30199 nets held with their wires
    [INFO DRT-0199]   Number of violations = 3170.   (iterations 0 to 6: 3170, 344, 176, 3, 2, 2, 0)
    eco: detailed route left 0 violations
    eco: setup wns -2.3 ps, hold wns 5.0 ps, 0 slew, capacitance and fanout violations   (5_4_kit)
    eco: 3 nets over changed cells and 221 in the routed nets' cells routed again, 34375 nets held with their wires
    eco: detailed route left 0 violations

The replacement route left SS setup at -2.3 ps (8.4 ps on the frozen layout after the update), and
the repair stage brought it to +7.2 ps with one resized cell. ``make eco-report-cre_slice`` ran with
``BUILD`` set to a copy of the build folder (the main flow's outputs marked old with ``-o``, four
threads, scripts of ``afad4c8``), and its ``eco/cre_slice`` folder was then put in place of eco-2's.
The replacement and route took 2,465 s and the repair stage 869 s.

::

    added 182 (182 replacement cells, 0 from repair)
    removed 91 (91 banned cells)
    resized 1
    moved 0
    changed 274 of 33783 instances, 0.81% (limit 10%)
    nets routed again 2613, new nets 91
    banned cells left 0
    count cre_slice: PASS
    slvt share 6.32%, at most 32%
    cells cre_slice: PASS

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - before the update
     - after the update
     - after the ECO (eco-3)
   * - SS
     - setup
     - 20.4
     - 8.4
     - 7.2
   * - SS
     - hold
     - 28.5
     - 28.4
     - 31.4
   * - TT
     - setup
     - 164.3
     - 154.3
     - 155.0
   * - TT
     - hold
     - 17.0
     - 17.0
     - 16.0
   * - FF
     - setup
     - 222.0
     - 213.8
     - 213.9
   * - FF
     - hold
     - 3.4
     - 4.1
     - 4.6

``signoff run signoff/cre_slice_eco.toml --record -j 8`` on eco-3 (signoff-slice-eco-2) ended
SIGNOFF OPEN, 27 checks passed (frozen now among them), with routing and DRC open on the pending
rows, and both worse than on eco-2:

::

    OPEN  routing      5 of 13 items passed
            fail rules/Corner_Spacing/M2: 96 ...
            fail rules/Corner_Spacing/M3: 132 ...
            fail rules/Corner_Spacing/M4: 6 ...
            fail rules/Lef58EolKeepOut/M2: 6 ... (M3 3, M4 6, and one end-of-line spacing on M3)
    OPEN  drc          3 of 5 items passed
            fail rule/M2.S.6: 15 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 49 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF OPEN cre_slice_eco (not signed off): 27 passed; open: routing, drc

The violations still lie between a routed and a held net, now along the border of the larger
routed region, so taking in neighbours moves the fault rather than removing it. The change was
reverted and ``build/eco/cre_slice`` holds eco-2 again. What is left to try is a route in which
no net is held as special wiring near the new wires, or a cleanup of the markers that the
router's own checker finds, in a session of its own and window by window.

Every net routed again (eco-4)
------------------------------

With ``kit_route_all`` (set in ``flow/settings/cre_slice.route.tcl``) the replacement step takes
the wire off every signal net and routes all of them again from their guides; no wire is held as
special wiring, so the router checks every new wire against every other. The cells, the global
route of untouched nets and the count are those of eco-2. ``make eco-report-cre_slice`` on
``build/cre_slice/6_final.odb`` (sha1 ``3b30e8dc``), the replacement and repair steps on eight
threads (the slice's pinned count), the others on four:

::

    eco: 91 banned cells replaced by 182 cells
    eco: 433 nets routed again
    eco: every net routed again from its guides (34169 nets with wires)
    [INFO DRT-0199]   Number of violations = 8930.   (iterations 0 to 6: 8930, 1214, 776, 16, 3, 3, 0)
    eco: detailed route left 0 violations
    eco: setup wns 6.7 ps, hold wns 4.4 ps, 0 slew, capacitance and fanout violations   (5_4_kit)
    eco: nothing to repair, the replaced database is passed on unchanged

    added 182 (182 replacement cells, 0 from repair)
    removed 91 (91 banned cells)
    resized 0
    moved 0
    changed 273 of 33783 instances, 0.81% (limit 10%)
    nets routed again 11523, new nets 91
    banned cells left 0
    count cre_slice: PASS

The replacement and route took 4,109 s (65 minutes of detailed route on eight threads, while
three top placement trials ran beside it). Of the 34,169 nets routed, 11,523 came back with a
wire that differs from the frozen one. Worst slack in ps on extracted parasitics (before the
update and after it as in eco-2):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - before the update
     - after the update
     - after the ECO (eco-4)
     - worst path after the ECO
   * - SS
     - setup
     - 20.4
     - 8.4
     - 6.7
     - ``u_rmw.issue_select[0]`` to ``u_rmw.g_lane[1].u_add.stage1_b[0]``
   * - SS
     - hold
     - 28.5
     - 28.4
     - 27.9
     - ``u_rmw.g_lane[0].u_add.in_valid`` to ``u_rmw.issue[2]``
   * - TT
     - setup
     - 164.3
     - 154.3
     - 146.4
     - ``out_data[109]`` to ``scan_out[1]``
   * - TT
     - hold
     - 17.0
     - 17.0
     - 16.1
     - ``u_input.data[1214]`` to ``u_input.data[575]``
   * - FF
     - setup
     - 222.0
     - 213.8
     - 205.0
     - ``out_data[109]`` to ``scan_out[1]``
   * - FF
     - hold
     - 3.4
     - 4.1
     - 4.4
     - ``u_metadata.write_word[27]`` to ``u_metadata.u_meta.u_ram``

The route of every net costs 2.1 ps of setup at SS against eco-2's route of the changed nets
(8.8 ps), on the same bank-select path into the adder lanes.

A sign-off run on eco-4 (``signoff run signoff/cre_slice_eco.toml --record -j 4``) found nothing
under the pending rows ``cre_slice_eco:routing`` and ``cre_slice_eco:drc``: routing 6 of 7 and
DRC 3 of 4 items passed, the one failure in each being the row that no longer applies. Equivalence,
frozen (with the stage's except list), LVS, slack at every corner, clocks, IR and gatesim passed
in it. That run was stopped while its mutants ran, so that the run after the
rows' removal could start; it recorded nothing. The rows were removed.

signoff-slice-eco-3: ``signoff run signoff/cre_slice_eco.toml --record -j 4`` on eco-4 at
``bd691d0`` ended SIGNOFF PASS in 2,669 s:

::

    PASS  frozen       7 of 7 items passed       note: logic: frozen.except allows 483 changes
    PASS  lvs          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Recorded figures (``runs/signoff.csv``): setup slack 6.671 ps, hold slack 4.393 ps, power
27.84 mW, cell area 4,720.64 um2, wire length 226,743 um. The mutants' survivors in this draw are
the scrubber's abort-keep term (``clear_valid`` stuck at 0), one propagate bit of the adder's
compare (``propagate_bits[55]``) and the scrubber's dirty clear, among those already listed for
the slice in runs/mutants.rst.

The slice's update on route-4 (eco-5)
-------------------------------------

``make eco-cre_slice`` at ``b2a629f`` on the slice's route-4 database (the mended RTL,
``build/cre_slice/6_final.odb``, sha1 ``dedafc72``), the replacement and repair steps on eight
threads, the others on four, beside the top's placement:

::

    eco: 89 banned cells replaced by 178 cells
    eco: every net routed again from its guides (34118 nets with wires)
    [INFO DRT-0199]   Number of violations = 9463.   (iterations 0 to 6: 9463, 1376, 903, 38, 2, 2, 0)
    eco: setup wns -5.1 ps, hold wns 8.0 ps, 1 slew, capacitance and fanout violations   (5_4_kit)
    eco: 26 cells added or resized
    [INFO DRT-0199]   Number of violations = 9416.   (iterations 0 to 6: 9416, 1492, 984, 36, 9, 9, 0)

    added 179 (178 replacement cells, 1 from repair)
    removed 89 (89 banned cells)
    resized 25
    changed 293 of 33730 instances, 0.87% (limit 10%)
    banned cells left 0
    count cre_slice: PASS

Unlike eco-4, the replaced database left 5.1 ps of setup at SS, so the repair step sized 25 cells,
added one buffer and routed every net again. Each step took about 39 minutes. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - before the update
     - after the update
     - after the ECO (eco-5)
   * - SS
     - setup
     - 5.9
     - -8.2
     - 7.7
   * - SS
     - hold
     - 22.3
     - 21.8
     - 18.4
   * - TT
     - setup
     - 155.3
     - 144.8
     - 145.2
   * - TT
     - hold
     - 14.9
     - 14.6
     - 13.6
   * - FF
     - setup
     - 217.8
     - 209.1
     - 209.3
   * - FF
     - hold
     - 7.5
     - 7.9
     - 6.8

signoff-slice-eco-4: ``signoff run signoff/cre_slice_eco.toml --record -j 3`` on eco-5 at
``b2a629f`` ended SIGNOFF PASS in 2,290 s:

::

    PASS  frozen       7 of 7 items passed       note: logic: frozen.except allows 486 changes
    PASS  lvs          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Recorded figures (``runs/signoff.csv``): setup slack 7.698 ps, hold slack 6.834 ps, power
27.95 mW, IR drop 0.51%, cell area 4,727.40 um2, wire length 254,196 um, mutants 86.7% and 80%.
The hand-off folders of the slice on route-4, frozen and post-ECO, were written by
``make handoff-frozen-cre_slice handoff-eco-cre_slice``.

The top's timing before and after the update
--------------------------------------------

``make build/eco/cre_top/frozen_installed_timing.txt build/eco/cre_top/frozen_derived_timing.txt``
at ``d180307`` on the top's final database of eco-stage-3-top (runs/top-route.rst), with the slices'
frozen views for the installed rules and the post-ECO slice's views for the derived ones. Each is
extracted with its own rules and timed with the matching layer RC:

.. list-table::
   :header-rows: 1

   * - corner
     - installed rules and RC
     - derived rules and RC (the update)
   * - SS setup
     - -4.0 ps (3 endpoints)
     - -25.2 ps (66 endpoints, TNS -490.1 ps)
   * - SS hold
     - -10.7 ps
     - -10.6 ps
   * - TT setup / hold
     - +86.0 / -9.1 ps
     - +82.9 / -8.5 ps
   * - FF setup / hold
     - +125.4 / -13.5 ps
     - +120.7 / -12.0 ps

The update costs 21.2 ps of setup at SS on the worst path
(``u_scheduler.u_request.g_port[3].collective[7]`` to ``u_scheduler.u_request.g_lookup[3].format``),
then ``u_scheduler.g_pool[0].u_pool.room[1]`` to ``u_scheduler.ram_addr[4]`` (-21.5 ps) and the
configuration registers (``cfg_pool_index[1]`` to ``cfg_quantum[5]``, -17.9 ps). The hold misses
are the request stage's inputs in both, and stand before the update. The top's replacement and
repair steps (``5_3_kit``, ``5_4_kit``) were not run on this database: the frozen database
is not signed off (runs/signoff-top.rst).

The top's replacement step (stopped)
------------------------------------

``make build/eco/cre_top/5_3_kit.odb`` at ``eb4d3ad`` on the same frozen database (with the
top's main-flow outputs marked old), fourteen threads, as a trial of the step at the top: 467
banned cells replaced by 934 cells, 1,097 registers, ports and macros behind the replacements
(the ``[frozen]`` except list), every net routed again from its guides (98,465 nets with wires).
The router's violations after iterations 0 and 1 were 48,591 and 9,701, as the top's detailed
route and ECO route run. The step was stopped during iteration 2, at the end of the working
session on a machine shared with a sign-off run and CI, and wrote no database.

Not run
-------

- The top's replacement and repair steps, since the top's frozen database is not signed off.
- A route of only the changed nets that the sign-off passes: the router checks no corner
  spacing against wires held as special wiring, and the slice's ECO routes every net instead.
- ``signoff run`` on ``signoff/cre_top_eco.toml``, since the top's ECO was not run.
- The repair path of ``5_4_kit`` (nothing was left to repair) and the stages' retry on DRT-1231.

The slice's update built again (eco-6)
--------------------------------------

``make eco-report-cre_slice handoff-eco-cre_slice`` at ``c605bbe`` (the step of ``make signoff``)
on route-4 built again in an empty build folder (``build/cre_slice/6_final.odb``, sha1
``dedafc72``), the replacement and repair steps on eight threads, beside the top's placement and
tree stage and the slice's sign-off; 77 minutes in all (replacement 1,855 s, repair 2,246 s). It
repeats eco-5: the replacement's route left 9,463, 1,376, 903, 38, 2, 2 and 0 violations after
iterations 0 to 6 and the repair's 9,416, 1,492, 984, 36, 9, 9 and 0, as eco-5's did; SS setup
+5.9 ps before the update, -8.2 ps after it and +7.7 ps after the ECO, FF hold +6.8 ps; the count
passes (293 of 33,730 instances changed, 0.87%, 89 banned cells replaced, none left). The post-ECO
database's sha1 is ``b125e88b``. The post-ECO hand-off folder was written with its manifest.

``signoff run signoff/cre_slice_eco.toml -j 3`` on eco-6 at ``c605bbe`` (signoff-slice-eco-5, the
step of ``make signoff``, no ``--record``) ended ``SIGNOFF PASS cre_slice_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` in 2,228 s: frozen (7 of 7), lvs, slack (45 of 45),
electrical, clocks, routing, drc, ir, gatesim (22 of 22), bench (14 of 14), mutants, record and the
rest pass.

The top's kit-update steps with no frozen top (eco-top-none)
------------------------------------------------------------

At ``c605bbe``, with the top's flow stopped at its global route (runs/top-route.rst, grt-23-top),
the last three steps of ``make signoff`` were run with the target's own commands:

::

    make eco-report-cre_top handoff-eco-cre_top
      [ERROR ORD-0007] build/cre_top/6_final.odb does not exist.
      make: *** [flow/eco.mk:169: build/eco/cre_top/frozen_derived_SS.spef] Error 1
    signoff run signoff/cre_top_eco.toml -j 3
      SIGNOFF ERROR: build/eco/cre_top/frozen_except.toml: [Errno 2] No such file or directory
    make handoff-manifest
      handoff_manifest: build/handoff/frozen/cre_top: no such folder (make handoff builds it)
