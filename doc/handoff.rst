=============================
Eucalyptus-CRE hand-off notes
=============================

Eucalyptus-CRE is handed over as the hardened top ``cre_top``, which contains four placed copies
of the hardened partition ``cre_slice`` (``u_slice0`` to ``u_slice3``), built in ASAP7 for a 943 ps
core clock at the SS corner. The slice is routed and signed off in both modes at every corner
(route-4, signoff-slice-8, SIGNOFF PASS), and so is the slice after the kit-update ECO (eco-6,
signoff-slice-eco-5, SIGNOFF PASS). The top on the current RTL is not laid out: its flow stops at
the end of its global route, whose timing gate it does not pass (grt-23-top, SS setup -438.2 ps),
so there is no top database, GDS or sign-off to hand over, and no top kit-update ECO.

The top's figures in the sections below (timing, clocks, scan totals, IR drop and power) are of
the top's earlier layouts, route-1-top and eco-stage-3-top, of the RTL before the port mends
(design review, R31 to R37), and none describes the current design; they stand until a routed
top on the current RTL replaces them. The slice's figures
that name route-3 are of the slice before the mends; route-4 replaces it (runs/routing.rst).

Each figure below names the run that made it, and the records in ``runs/`` hold the tool's own
lines for each run. Figures that depend on the SRAM macros rest on their typical-only timing view
and are estimates. The ports, registers, formats and software rules are given in the interface
specification and the integration notes and are not repeated here.


Databases
=========

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - level
     - content
     - run
     - state
   * - ``cre_slice``
     - final database, GDS, netlist, SPEF, LEF and Liberty at SS, TT and FF
     - route-4
     - signed off (signoff-slice-8); hand-off folder ``build/handoff/frozen/cre_slice``
   * - ``cre_slice`` after the kit update
     - final database, GDS, netlist, SPEF, LEF and Liberty at SS, TT and FF
     - eco-6
     - signed off (signoff-slice-eco-5); hand-off folder ``build/handoff/eco/cre_slice``
   * - ``cre_top``
     - placement and clock tree only
     - place-47-top, cts-26-top, grt-23-top
     - not routed: the global route's timing gate stops the flow (SS setup -438.2 ps); no
       sign-off, no hand-off folder
   * - ``cre_top`` after the kit update
     - none
     -
     - waits for a routed and frozen top


Interface
=========

The top has 1,556 signal pins. Every port is driven from or captured by a flop next to its pin,
except ``result_ready``, which drives the load enable of the result port registers. The ports are
listed in the interface specification (Top ports). The port budgets count from the mean clock
arrival at the port registers, so the insertion delay of the clock tree cancels, and the block is
timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output (integration notes,
Port timing).

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 18 38

   * - interface
     - edge
     - pins
     - budget in and out
     - placement along the edge
   * - contribution links
     - south
     - 648
     - 425 ps
     - link i under slice i
   * - scheduler
     - south
     - 133
     - 613 ps
     - each pin under its port flop, anywhere along the edge
   * - result links
     - north
     - 648
     - 470 ps
     - link i over slice i
   * - APB
     - west
     - 83
     - 5 ns against ``apb_clk``
     - beside the south strip
   * - clock, reset and test
     - west
     - 4
     - see below
     - ``clk`` at the north end, ``rst_n``, ``test_mode`` and ``scan_en`` beside the south strip
   * - top scan inputs
     - west
     - 4
     - 200 ps
     - ``scan_in[3:0]`` in order, 10 to 12 um below the slice row
   * - slice scan chains
     - west
     - 32
     - 200 ps
     - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[19]``, ``scan_out[19]`` in order, within 8 um
       of the slice row's lower edge
   * - top scan outputs
     - west
     - 4
     - 200 ps
     - ``scan_out[3:0]`` in order, within 2 um above the slice row

The minimum delay of every input and output is 0. The functional constraints also hold the
following, which the tables of the integration notes do not list:

- The scan ports carry nothing that functional operation uses, and have a nominal 200 ps outside
  the block in the functional mode. ``scan_in[3]`` counts from
  ``apb_clk``, because top chain 3 starts with the APB flops, and the other scan ports from
  ``core_clk``.
- ``rst_n`` and ``apb_presetn`` reach only their reset synchronizers. Each has a maximum delay of
  one core period (943 ps) and no hold check.
- The paths between ``apb_clk`` and ``core_clk`` have a maximum delay of 943 ps without clock
  latency and no hold check. Each passes a two-flop synchronizer or holds data stable while its
  request is synchronized.
- Inside the block the top registers both sides of every slice port, so each slice port has half
  the period (471.5 ps), and the slice's ``rst_n`` has a maximum delay of 471.5 ps.
- In the shift mode every data, scan and reset port has 5 ns, half the 10 ns period, against the
  clock of its side.

Timing results
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 24 18

   * - level and state
     - run
     - setup at SS
     - hold
     - parasitics
   * - ``cre_slice``, final
     - route-3 (signed off in signoff-slice-5)
     - +20.4 ps
     - +3.4 ps at FF
     - extracted
   * - ``cre_top``, placed
     - place-15-top
     - +42.3 ps
     - not timed
     - placement, ideal clocks
   * - ``cre_top``, second pass
     - grt-4-top
     - +5.4 ps
     - -35.4 ps at SS, -36.4 ps at FF
     - global route
   * - ``cre_top``, first pass
     - route-1-top
     - -120.8 ps
     - -72.2 ps at SS
     - extracted
   * - ``cre_top``, first pass, sign-off
     - signoff-top-2
     - -111.3 ps, output setup -150.0 ps
     - -64.4 ps in ``func``
     - extracted
   * - both levels, flat
     - route-1-top
     - -207.0 ps
     - -113.0 ps in ``func``, -518.0 ps in ``shift``
     - extracted
   * - ``cre_top``, second pass
     - eco-stage-3-top
     - -4.0 ps
     - -10.7 ps at SS, -9.1 ps at TT, -13.5 ps at FF
     - extracted
   * - ``cre_top``, second pass, sign-off
     - signoff-top-3
     - -1.8 ps, output setup -11.3 ps
     - -22.8 ps (SS), -22.2 ps (TT), -24.6 ps (FF) in ``func``
     - extracted
   * - both levels, flat, second pass
     - eco-stage-3-top
     - -2.4 ps
     - -8.0 ps (SS), -55.2 ps (TT), -59.8 ps (FF) in ``func``; -2.4 ps at FF in ``shift``
     - extracted

The endpoints that miss hold in the second pass are registers of the scheduler's request stage fed
from the ``sched_req_*`` inputs (see Open items). The worst output of the second pass's sign-off is
``scan_out[16]``, behind slice 3's scan output.


Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 24 18

   * - level
     - die
     - shape
     - utilization
     - run
   * - ``cre_slice``
     - 89.424 x 211.68 um
     - 2.37 tall to 1 wide
     - 58.8% final, fillers excluded
     - route-3
   * - ``cre_top``
     - 416.448 x 298.08 um
     - 1.40 wide to 1 tall
     - 37.52% final, cells and SRAMs over the core less the slices
     - eco-stage-3-top

Both cores are inset 1.08 um from the die. The slice's outline was fixed at RTL freeze from its
measured cell area, and the top's follows from the slices and the channels (specification, Slice
outline and Top outline). Rows are cut 2.16 um around every macro, so no cell stands in a macro's
pin channel. The slice routes signals on M2 to M6. The top routes signals on M2 to M7, over the
slices on M7 only, and M8 and M9 carry power only.

The top's core holds a south strip of 50.76 um, the row of slices from y = 51.84 um to
263.52 um, and a north strip of 33.48 um. The channels between the slices and at both ends of the
row are 11.3 um wide, hold no macro and are open to cells (place-5-top and the placements since).
The south strip holds the contribution and scheduler port flops, the lookup, the arbiter, the
allocator and the crossbar, with the three SRAMs at its west end next to the APB logic. The north
strip holds the merge and the result port flops.

Macro places
------------

The slice's macros were read from the route-3 database. The top's are those that the floorplan
script computes from the outline, which its stage reports as channels of 11.318 um and strips of
50.76 um and 33.48 um. The top's SRAMs are named by their wrappers, inside each of which the macro
is ``u_ram``. Every macro is locked.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 8 17 17

   * - level
     - instance
     - master
     - orient
     - lower left (um)
     - upper right (um)
   * - ``cre_slice``
     - ``u_banks.u_bank0.u_ram``
     - ``fakeram_256x128``
     - MY
     - 1.080, 1.104
     - 17.800, 85.104
   * - ``cre_slice``
     - ``u_banks.u_bank1.u_ram``
     - ``fakeram_256x128``
     - MY
     - 1.080, 126.576
     - 17.800, 210.576
   * - ``cre_slice``
     - ``u_banks.u_bank2.u_ram``
     - ``fakeram_256x128``
     - R0
     - 71.624, 1.104
     - 88.344, 85.104
   * - ``cre_slice``
     - ``u_banks.u_bank3.u_ram``
     - ``fakeram_256x128``
     - R0
     - 71.624, 126.576
     - 88.344, 210.576
   * - ``cre_slice``
     - ``u_metadata.u_meta.u_ram``
     - ``fakeram7_256x32``
     - R0
     - 40.554, 11.904
     - 48.914, 53.904
   * - ``cre_top``
     - ``u_slice0``
     - ``cre_slice``
     - R0
     - 12.528, 51.840
     - 101.952, 263.520
   * - ``cre_top``
     - ``u_slice1``
     - ``cre_slice``
     - R0
     - 113.184, 51.840
     - 202.608, 263.520
   * - ``cre_top``
     - ``u_slice2``
     - ``cre_slice``
     - R0
     - 213.840, 51.840
     - 303.264, 263.520
   * - ``cre_top``
     - ``u_slice3``
     - ``cre_slice``
     - R0
     - 314.496, 51.840
     - 403.920, 263.520
   * - ``cre_top``
     - ``u_free_list``
     - ``fakeram7_256x32``
     - MY
     - 1.080, 1.104
     - 9.440, 43.104
   * - ``cre_top``
     - ``u_bitmap``
     - ``fakeram_256x64``
     - MY
     - 20.240, 1.104
     - 36.960, 43.104
   * - ``cre_top``
     - ``u_coll_table``
     - ``fakeram_256x64``
     - MY
     - 47.760, 1.104
     - 64.480, 43.104

The banks' pins lie on one edge of the macro, so the west column is mirrored and both columns face
the datapath in the centre channel. The top's SRAMs are mirrored so that their pins face east,
towards the lookup and the allocator.

Pins by edge
------------

The top's pins are given under Interface. Its south and north pins are on M5 and its west pins on
M6. The slice's pins below were read from the route-3 database, and all of them are on M5.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 60

   * - edge
     - pins
     - x (um)
     - ports
   * - south
     - 12
     - 2.0 to 17.9
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - south
     - 22
     - 24.8 to 26.8
     - ``cmd_*``
   * - south
     - 162
     - 26.9 to 67.0
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_tag``
   * - south
     - 19
     - 67.1 to 68.8
     - ``free_*``, ``event_*``
   * - north
     - 162
     - 13.5 to 67.5
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_header``


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 17 23 12 38

   * - mode
     - ``core_clk`` on ``clk``
     - ``apb_clk`` on ``apb_pclk``
     - ``test_mode``, ``scan_en``
     - constraints
   * - ``func``
     - 943 ps
     - 10 ns, asynchronous to ``core_clk``
     - 0, 0
     - ``flow/sdc/cre_top.func.sdc``, ``flow/sdc/cre_slice.func.sdc``
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``core_clk``
     - 1, 1
     - ``flow/sdc/cre_top.shift.sdc``, ``flow/sdc/cre_slice.shift.sdc``

Both modes are timed with 28 ps of setup and 8 ps of hold uncertainty on each clock, a derate of
5% either way on cells and nets, and 10% on the SRAMs. ``test_mode`` and ``scan_en`` are held
constant in each mode. In ``shift`` the scan flops' data pins capture nothing, so the paths from
``apb_clk`` into them have no hold check. The mode files take the reference of their port delays
from the procedure ``at_mean_arrival`` of the sign-off installation, so a chip-level timing run
needs that procedure or the constraints written from the final database.

The clock port stands at the north-west corner of the top (0, 295.9 um), and the slices' clock
pins on their south edges. Each strip of the top has a tree of its own, and each slice's clock pin
is fed by a buffer chain padded so that the middle of the slice's insertion range lands on the mean
of the top's registers. The budget of the tree is given in the specification (Clock tree budget).

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 12 20 12

   * - level and state
     - run
     - mean latency at SS
     - skew at SS
     - port registers from the mean
     - slew
   * - ``cre_slice``, final
     - route-3, signoff-slice-4
     - 283 ps
     - 38.6 ps
     - within 21.0 ps
     - 48.7 ps
   * - ``cre_top``, second pass
     - cts-8-top
     - 796.2 ps
     - 72.1 ps
     - -22.9 to +20.1 ps
     - not reported
   * - ``cre_top``, second pass
     - grt-4-top
     - 827.4 ps
     - 94.6 ps
     - -23.1 to +33.8 ps
     - not reported
   * - ``cre_top``, first pass
     - signoff-top-2
     - 799.1 ps
     - not reported
     - up to 157.8 ps
     - 117.5 ps at TT

The slices' middles lie within 9 ps of the top's mean in cts-8-top, and the top's three SRAMs are
clocked 33 to 62 ps after the mean. On the second pass's final database (eco-stage-3-top) the tree
reaches the registers at 634.1 to 839.3 ps at SS (mean 711.8 ps, skew 205.1 ps), the port
registers lie -37.6 to +50.5 ps from the mean, and clock slew reaches 146.8 ps at TT on 43 pins
(signoff-top-3); the latest registers are the scheduler shadow's entries, each behind a
four-register clock gate with two buffer levels under it.


Resets
======

Either reset may be asserted at any time, alone or with the other, and without relation to either
clock. The minimum low times and what a reset of one domain alone does are given in the interface
specification (Resets). The chip must keep ``clk`` running during a core reset, and during an APB
reset it must keep ``clk`` running or hold ``rst_n`` low. Because each reset may be applied alone
or overlapping the other, the block needs no order of release.

After ``rst_n`` rises, the block leaves reset in the order below. The cycle counts are those of the
RTL simulation, counted as in the specification (Resets and initialization).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - ``clk`` cycles after ``rst_n`` rises
   * - top's core synchronizer releases, and drives each slice's ``rst_n``
     - 2
   * - slices' synchronizers release
     - 4
   * - slices' metadata sweep and the top's table and bitmap sweep, in parallel
     - 256 cycles long
   * - slice ``in_ready`` rises
     - 261
   * - contribution and request ports ready
     - 265

``STATUS[0]`` reads 1 once the APB side's synchronizer has passed ``core_ready``, and until then every
APB access to a core register ends with ``apb_pslverr``. The software's bring-up then follows the
integration notes (Bring-up). The flops of the reset synchronizers are not scan flops and are on no
chain. In ``test_mode`` the synchronizers are bypassed and each reset pin drives its domain directly.


Scan
====

The block has twenty chains, shifted at 100 MHz with ``test_mode`` and ``scan_en`` high. Both
clocks must come from one tester clock in phase, because top chain 3 passes from the APB flops to
the core flops through a lockup latch. ``rst_n`` and ``apb_presetn`` reach the flops directly in
``test_mode``, so both must be held high while the chains shift. ``scan_en`` also drives the test
enable of every clock gate, so that every flop shifts.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 18 12 16

   * - chain
     - scan in
     - scan out
     - clock
     - scan flops
     - lockup latches
   * - top 0
     - ``scan_in[0]``, west
     - ``scan_out[0]``, west
     - ``core_clk``
     - 5,205
     - none
   * - top 1
     - ``scan_in[1]``, west
     - ``scan_out[1]``, west
     - ``core_clk``
     - 5,205
     - none
   * - top 2
     - ``scan_in[2]``, west
     - ``scan_out[2]``, west
     - ``core_clk``
     - 5,205
     - none
   * - top 3
     - ``scan_in[3]``, west
     - ``scan_out[3]``, west
     - ``apb_clk`` for the first 134 flops, then ``core_clk``
     - 5,204
     - one, ``scan_lockup`` (``DLLx1_ASAP7_75t_R``) on ``apb_clk``
   * - slice i, chain c < 3
     - ``scan_in[4+4*i+c]``, west
     - ``scan_out[4+4*i+c]``, west
     - ``core_clk``
     - 1,449
     - none
   * - slice i, chain 3
     - ``scan_in[7+4*i]``, west
     - ``scan_out[7+4*i]``, west
     - ``core_clk``
     - 1,446
     - none

The block has 20,819 scan flops at the top and 5,793 in each slice, 43,991 in all, and the longest
chain is 5,205 flops. The totals are those of the scan shift simulation of route-1-top. The top
chains' lengths come from the scan order of cts-7-top (chain 0 with 5,205 elements, chain 3 with
135 at its head and 5,070 after), whose reordering keeps the flops of each chain, and chains 1 and
2 hold the rest in equal parts. The slice chains were counted on the route-3 database.

Each scan flop drives its inverting output to the next stage, so each stage inverts the pattern.
The slice chains contain no other inverting cell, and a slice chain of odd length returns the
complement of what was shifted in. The scan shift simulation traces the polarity of every chain
from the netlist. The second pass orders the flops of each top chain by clock-tree leaf after the
tree is built, so the order in its final netlist differs from the first pass's while the lengths
stay. The scan shift simulation passed on route-1-top and on the second pass's final netlist
(eco-stage-3-top), 20 chains and 5,333 shift cycles each.


Power
=====

The grid of each level is given below. The top's M7 straps meet the slices' M6 supply pins, and
the SRAMs' M4 supply pins meet the M5 straps at both levels.

.. list-table::
   :header-rows: 1
   :widths: 10 14 32 10 10 10 14

   * - layer
     - direction
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - level
   * - M1, M2
     - along rows
     - rails
     - 0.018
     -
     -
     - both
   * - M5
     - vertical
     - straps
     - 0.12
     - 0.072
     - 5.4
     - both
   * - M6
     - horizontal
     - straps, and the slice's supply pins
     - 0.288
     - 0.096
     - 5.4
     - both
   * - M7
     - vertical
     - straps
     - 0.544
     - 0.096
     - 10.8
     - top
   * - M8
     - horizontal
     - straps
     - 1.6
     - 0.4
     - 40
     - top
   * - M9
     - vertical
     - straps, the block's supply pins and feed points
     - 1.6
     - 0.4
     - 40
     - top

The slice has 39 M6 supply pins for each of VDD and VSS (route-3 database). The top takes its
supply on M9 only, so the chip grid must reach M9 over the whole outline. The IR analysis of the
top feeds the grid at 88 points for each net, one on each of the 11 M9 straps of the net in 8 rows
40 um apart, centred on the die at y = 9.04 um to 289.04 um. The VDD points are at x = 8.08 um to
408.08 um and the VSS points at x = 6.08 um to 406.08 um, 40 um apart. The points are written
from the floorplan by ``make power-sources`` and stand for the bumps above the block, so the IR
figures of the top hold for a chip grid that feeds M9 at that pitch.

IR drop
-------

The static IR drop must stay within 3% per rail, and the drops of the two levels add. The budget
is split into 1.0% in a slice and 2.0% at the top. The analysis takes 2.0 mW per 256x128 macro,
1.2 mW per 256x64 and 0.8 mW per 256x32 at full access.

.. list-table::
   :header-rows: 1
   :widths: 16 12 42 30

   * - level
     - budget
     - measured
     - run
   * - ``cre_slice``
     - 1.0%
     - 0.511% (3.58 mV), at a clock buffer at (51.9, 44.0) um
     - signoff-slice-4 on route-3, passed again in signoff-slice-5
   * - ``cre_top``
     - 2.0%
     - 12.3% (86.2 mV) on VSS at a tree buffer in the channel between slices 1 and 2,
       (242.1, 49.7) um
     - signoff-top-3 on eco-stage-3-top
   * - together
     - 3%
     - 12.8% on VSS, over the budget
     - signoff-slice-4, signoff-top-3

The first pass's drop sits at a delay buffer of the clock tree at (151.6, 49.7) um, on the row
under slice 1, and the layout then held 496 shorts, one of them between VDD and VSS. The slice
draws 27.8 mW at TT, 23.8 mW of it in the SRAMs (route-3). The top's sign-off reported 137.24 mW
with the sustained workload on the second pass (signoff-top-3). Both figures are estimates, since
the SRAMs have only a typical view.


Kit update and ECO
==================

The late kit update revises the line-end cut rules of the multi-patterned lower metals. It bans
every AOI and OAI cell of five or more inputs (``A2O1A1O1Ixp25`` included), every full adder and
every majority cell, 26 masters in each of the L, R and SL flavours and 78 in all. Its pitch walk
raises capacitance by 12% on M1 to M3 and by 6% on M4 and M5, while resistance and the design rules
stay. The ECO derives the banned list from the functions in the installed Liberty, and the pitch
walk from the installed layer RC and extraction rules, so the new capacitance applies both to the
extraction and to the estimates of placement and routing. The platform sets the layer capacitance of
M1 to a placeholder of 1e-10, so those estimates see no M1 capacitance before or after the update.

The ECO runs on each level's signed-off routed database, the slice first and then the top on the
post-ECO slice's views and GDS. It replaces every banned cell by allowed cells of the same flavour
with at most four inputs (``kit_update_*``), for example ``AOI221x1`` by ``AO22x1`` and
``NOR2x1``, and ``MAJx2`` by ``OR2x2`` and ``AO22x2``. Each replacement is checked by truth table
against the banned cell's function. The new cells are legalized with every other cell locked. On
the slice every net is then routed again from its guides (``kit_route_all``): a route of only the
changed nets, with the others held as special wiring, left corner-spacing violations against the
held wires that the router does not check (signoff-slice-eco-1). Setup, hold and
electrical repair then run on parasitics extracted with the new rules, followed by the final
stage, the GDS and the views.

The floorplan, the outline, the pins and their order, the macros, the clock tree and the logic
function stay as the signed-off database has them, and the RTL and the frozen flow's scripts are
not changed. The ECO must change fewer than 10% of the instances of each level and leave no banned
cell at any level. Its sign-off configurations carry the same limits as the frozen design's, with
the frozen database as their reference.

.. list-table::
   :header-rows: 1
   :widths: 24 26 16 16 18

   * - ``cre_slice``, eco-4
     - figure
     - before the update
     - after the update
     - after the ECO
   * - worst slack at SS
     - setup
     - +20.4 ps
     - +8.4 ps
     - +6.7 ps
   * - worst slack at SS
     - hold
     - +28.5 ps
     - +28.4 ps
     - +27.9 ps
   * - worst slack at FF
     - hold
     - +3.4 ps
     - +4.1 ps
     - +4.4 ps
   * - banned cells
     - count
     - 91
     -
     - 0
   * - instances changed
     - count
     -
     -
     - 273 of 33,783 (0.81%)

The update costs 12.0 ps of setup at SS on the bank select into the adder lanes, and the
replacements cost nothing measurable; routing every net again cost 2.1 ps more than routing the
changed nets alone (eco-2). The ECO moved no existing cell and no macro; 11,523 nets came back
with another wire, with 91 new ones. The post-ECO slice has 6.31% SLVT cells and 58.84%
utilization. Its sign-off (signoff-slice-eco-3) passes 29 checks in both modes at every corner,
equivalence, frozen, routing, DRC, LVS and IR among them, and its ``--release`` run passes too.
The top's first-pass netlist holds 467 banned cells (56 ``AOI221x1`` and 411 ``MAJx2`` of 117,913
logic cells, route-1-top). The top's ECO and its sign-off have not been run.


Open items
==========

The design is not signed off. The items below stand open, each with its last figure and the
reason. The misses that sign-off judged on the second pass are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - last figure and run
     - reason
   * - top electrical (``cre_top:electrical``)
     - 58 pins over the 320 ps slew limit at SS, 32 at TT and FF, worst 557.5 ps (signoff-top-3)
     - Synthesis maps every constant to one tie cell, and the repair buffers no net a tie cell
       drives; 15 output buffers of the result header's zero bits hang on it. The other pins lie
       on nets that the ECO's route of every net lengthened after its repair. The ECO stage now
       places a tie cell beside each load and keeps a 20% slew margin; not yet run to its end.
   * - top timing (``cre_top:slack``)
     - ``func`` setup -1.8 ps and output setup -11.3 ps at SS, ``func`` hold -22.8 ps (SS),
       -22.2 ps (TT) and -24.6 ps (FF), ``shift`` hold -299.7 ps (signoff-top-3)
     - The hold misses are the scheduler's request inputs: the 5% derates over a 450 to 712 ps
       tree take their margin, and their setup budget leaves the repair no room. The ``shift``
       miss runs from the APB register ``hold_write`` into clock-gate enables, which decide nothing
       in shift (every gate's SE is ``scan_en``); the shift constraints no longer check it.
   * - top clocks (``cre_top:clocks``)
     - port registers -37.6 to +50.5 ps from the mean at SS (one of 1,443 over 47.15 ps), clock
       slew up to 146.8 ps at TT on 43 pins (signoff-top-3)
     - The scheduler shadow's entries sit behind four-register gates with two buffer levels; the
       tree's skew is 205.1 ps at SS against the specification's clock tree budget.
   * - top IR drop (``cre_top:ir``)
     - 12.3% (86.2 mV) on VSS at (242.1, 49.7) um (signoff-top-3)
     - The worst point is a tree buffer in a channel between slices; the channels' rails and their
       connection to the straps have not been examined.
   * - top mutants (``cre_top:mutants:all``)
     - 24 of 30 in the all-module draw against 26 needed, 17 of 20 in control logic
       (``--only mutants`` on the top, runs/mutants.rst)
     - The six survivors change nothing seen at the ports.
   * - flat timing and port skew on the second pass
     - flat ``func`` hold -59.8 ps at FF; port skew fails at SS (north -48.5 ps, west +53.1 ps),
       passes at TT and FF (eco-stage-3-top)
     - the request inputs and the tree, as above
   * - top kit-update ECO
     - the frozen database's SS setup goes from -4.0 ps to -25.2 ps on the derived rules
       (runs/eco.rst); replacement and repair not run
     - The ECO starts from the top's signed-off database.
   * - hand-off views of the top, frozen and after the ECO, the hand-off manifest, and the release
     - the slice's two folders are made (``make handoff-frozen-cre_slice handoff-eco-cre_slice``)
     - They follow the top's sign-off and its ECO.

The design review marks its own open rows, each with the run that it still lacks.
