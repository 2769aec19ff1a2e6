Runs
====

Each row is one run of the flow. WNS and TNS are setup at the SS corner: after placement with
ideal clocks, after the clock tree and global route with propagated clocks and estimated parasitics,
and after detailed routing on extracted parasitics. Hold is the worst of SS and FF. Overflow is the
global route's, DRC the detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, cells and macros)
     - record
   * - lanes-4
     - cre_slice
     - synthesis
     -
     -
     -
     -
     -
     - 3,803 + 5,969
     - synthesis-lanes.rst
   * - lanes-2
     - cre_slice
     - synthesis
     -
     -
     -
     -
     -
     - 3,411 + 5,969
     - synthesis-lanes.rst
   * - place-1
     - cre_slice
     - detailed placement (four lanes)
     - -91.9
     - -9,436
     - not run
     - not run
     - not run
     - 10,297 at 54%
     - placement.rst
   * - place-2
     - cre_slice
     - detailed placement (four lanes)
     - +69.4
     - 0
     - not run
     - not run
     - not run
     - 10,297 at 54%
     - placement.rst
   * - place-3
     - cre_slice
     - detailed placement
     - +77.6
     - 0
     - not run
     - not run
     - not run
     - 9,920 at 54%
     - placement.rst
   * - cts-1
     - cre_slice
     - clock tree, stopped in hold repair (RSZ-0060)
     - -22.4 before repair
     - -35.1
     - -77.0 before repair
     - not run
     - not run
     - not reached
     - clock-tree.rst
   * - cts-4
     - cre_slice
     - clock tree with setup and hold repair
     - +9.1
     - 0
     - +4.7
     - not run
     - not run
     - 10,669 at 58%
     - clock-tree.rst
   * - grt-1
     - cre_slice
     - global route with repair
     - +15.2
     - 0
     - +7.4
     - 0
     - not run
     - 10,685 at 58%
     - routing.rst
   * - route-1
     - cre_slice
     - detailed route (extracted)
     - +21.3
     - 0
     - +4.8
     - 0
     - 0
     - 10,685 at 58%
     - routing.rst
   * - eco-1
     - cre_slice
     - ECO on the routed database, stopped in detailed route (DRT-1231)
     - +21.3 before
     - 0
     - +4.8 before
     - 0
     - 313, then 269
     - 10,685 at 58%
     - signoff-slice.rst
   * - signoff-1
     - cre_slice
     - final, GDS, whole sign-off (FAIL)
     - +21.3
     - 0
     - -20.4 (removal in shift)
     - 0
     - 0
     - 4,648 + 5,969 at 58.4%
     - signoff-slice.rst
   * - lanes-2-top
     - cre_top
     - synthesis
     -
     -
     -
     -
     -
     - 10,081 + 1,756
     - synthesis-lanes.rst
   * - place-1-top
     - cre_top
     - detailed placement
     - -1,039.6
     - -188,401
     - not run
     - not run
     - not run
     - 93,235 (slices included)
     - placement.rst
   * - place-2-top
     - cre_top
     - detailed placement
     - -1,059.1
     - -111,663
     - not run
     - not run
     - not run
     - 89,892 (slices included), strips about 38%
     - placement.rst
   * - place-3-top
     - cre_top
     - detailed placement
     - -824.9
     - -128,725
     - not run
     - not run
     - not run
     - 91,826 (slices included), 81%
     - placement.rst
   * - place-4-top
     - cre_top
     - detailed placement
     - -209.5
     - -4,228
     - not run
     - not run
     - not run
     - 91,756 (slices included), 81%
     - placement.rst
   * - place-5-top
     - cre_top
     - detailed placement
     - -61.8
     - -82.3
     - not run
     - not run
     - not run
     - 91,655 (slices included), 75%, die 416.45 x 298.08
     - placement.rst
   * - place-6-top
     - cre_top
     - detailed placement
     - -83.8
     - -325
     - not run
     - not run
     - not run
     - 91,666 (slices included), 75%, die 416.45 x 298.08
     - placement.rst
   * - place-7-top
     - cre_top
     - detailed placement
     - -49.5
     - -105.6
     - not run
     - not run
     - not run
     - 91,685 (slices included), 75%, die 416.45 x 298.08
     - placement.rst
   * - place-8-top
     - cre_top
     - detailed placement
     - -39.5
     - -39.5
     - not run
     - not run
     - not run
     - 91,501 (slices included), 75%, die 416.45 x 298.08
     - placement.rst
   * - place-9-top
     - cre_top
     - detailed placement
     - +38.6
     - 0
     - not run
     - not run
     - not run
     - 91,699 (slices included), 75%, die 416.45 x 298.08
     - placement.rst
   * - route-2
     - cre_slice
     - ECO stage (detailed route of the ECO not finished)
     - +17.4
     - 0
     - -1.0 at FF before the ECO
     - 0
     - 0 before the ECO, 323 in the ECO's first iteration
     - placement figures as place-3
     - routing.rst
   * - route-3
     - cre_slice
     - final, GDS, views, whole sign-off
     - +20.4
     - 0
     - +3.4 at FF
     - 0
     - 0
     - 4,781 + 5,969 (58.8%, fillers excluded)
     - routing.rst
   * - place-10-top
     - cre_top
     - detailed placement
     - -394.6
     - -4,060.7
     - not run
     - not run
     - not run
     - 91,702 (slices included), 75%
     - placement.rst
   * - place-11-top
     - cre_top
     - detailed placement
     - +42.3
     - 0
     - not run
     - not run
     - not run
     - 91,702 (slices included), 75%
     - placement.rst
   * - cts-trial-top
     - cre_top
     - global route (stopped, overflow not removed)
     - -373.7 after the tree
     - -6,722.3
     - -20.2 at FF
     - not converged after 72 extra iterations
     - not run
     - place-7's database
     - top-route.rst
   * - signoff-slice-4
     - cre_slice
     - whole sign-off (route-3 rebuilt at ``f746159``)
     - +20.4
     - 0
     - +3.4 at FF
     - 0
     - 0
     - 18,929 die
     - signoff-slice.rst
   * - cts-1-top
     - cre_top
     - clock tree (place-11, route-3 views)
     - -87.0
     - -1,406.4
     - -37.8 at FF
     - 12,910 (diagnostic route, one extra iteration)
     - not run
     - 95,050 (slices included), 78%
     - top-route.rst
   * - grt-1-top
     - cre_top
     - global route with overflow allowed (stopped)
     - not reached
     - not reached
     - not reached
     - not removed after 36 extra iterations (27 min)
     - not run
     - as cts-1-top
     - top-route.rst
   * - place-12-top
     - cre_top
     - placement (failed, DPL-0036)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - hard channel blockages
     - top-route.rst
   * - place-13-top
     - cre_top
     - placement
     - -501.6
     - -344,710.8
     - not run
     - not run
     - not run
     - 92,142 (slices included), 75%
     - top-route.rst
   * - cts-2-top
     - cre_top
     - clock tree of place-13 (stopped during repair)
     - -1,006.2 before repair
     - -868,531.2
     - -166.3 at SS before repair
     - 11,544 without the tree (diagnostic)
     - not run
     - as place-13
     - top-route.rst
   * - place-14-top
     - cre_top
     - placement
     - -296.9
     - -7,189.5
     - not run
     - not run
     - not run
     - 91,525 (slices included), 75%
     - top-route.rst
   * - place-15-top
     - cre_top
     - placement
     - +42.3
     - 0
     - not run
     - not run
     - not run
     - 91,623 (slices included), 75%
     - top-route.rst
   * - cts-3-top
     - cre_top
     - clock tree of place-15, strip nets named to the builder (stopped)
     - not reached
     -
     -
     -
     - not run
     -
     - top-route.rst
   * - cts-4-top
     - cre_top
     - clock tree of place-15, one tree in each strip
     - -116.6
     - -2,074.3
     - -38.5 (FF)
     -
     - not run
     - 94,836 (slices included), 77%
     - top-route.rst
   * - grt-2-top
     - cre_top
     - global route of cts-4-top
     - -122.3
     - -2,496.4
     - -61.2 (SS)
     - 1,401
     - not run
     - 95,056 (slices included), 78%
     - top-route.rst
   * - grt-3-top
     - cre_top
     - global route of cts-4-top without timing repair (trial)
     - -126.1
     - -9,360.7
     - -73.9 (SS)
     - 1,401
     - not run
     - 94,871 (slices included), 77%
     - top-route.rst
   * - route-1-top
     - cre_top
     - final database and GDS of grt-2-top (detailed route stopped after iteration 1, no ECO)
     - -120.8
     - -5,360.5
     - -72.2 (SS)
     - 1,401
     - 22,339
     - 95,056 (slices included), 78%
     - top-route.rst
   * - signoff-top-1
     - cre_top
     - sign-off of route-1-top's first final netlist (stopped: netlist not readable)
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - signoff-top-2
     - cre_top
     - sign-off of route-1-top, both modes: SIGNOFF FAIL, 16 pass, 10 failed, 3 open
     - -111.3 (sign-off)
     -
     - -64.4 (func), -647.8 (shift)
     -
     - drc 15 rules; lvs 496 shorts
     -
     - signoff-top.rst
   * - signoff-top-3
     - cre_top
     - sign-off of eco-stage-3-top, both modes: SIGNOFF FAIL, 20 pass, 4 failed (routing, drc and lvs on pending rows they no longer need; constrained), 5 open
     - -1.8 (sign-off)
     -
     - -24.6 (func FF), -299.7 (shift)
     -
     - drc, lvs and routing pass
     -
     - signoff-top.rst
   * - signoff-top-4
     - cre_top
     - sign-off of eco-stage-6-top, both modes: SIGNOFF FAIL, 24 pass, 1 failed (ir, on its pending row alone: VDD 1.62%, VSS 1.66%), 4 open
     - -5.3 (sign-off)
     -
     - -27.2 (func FF)
     -
     - drc, lvs and routing pass
     -
     - signoff-top.rst
   * - cts-5-top, cts-6-top
     - cre_top
     - clock tree (stopped; failed)
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - cts-7-top
     - cre_top
     - clock tree (596 hold buffers)
     - -40.5
     - -231.0
     - -33.4 (FF)
     -
     -
     - 93,334
     - top-route.rst
   * - grt-5-top
     - cre_top
     - global route of cts-7-top, first round (stopped before repair)
     - -161.4 (before repair)
     - -2,658.9
     -
     - 93
     -
     -
     - top-route.rst
   * - cts-8-top
     - cre_top
     - clock tree (914 hold buffers)
     - -35.8
     - -263.7
     - -29.7 (FF)
     -
     -
     - 93,513
     - top-route.rst
   * - grt-4-top
     - cre_top
     - global route and repair
     - +5.4
     - 0.0
     - -36.4 (FF)
     - 0
     -
     - 93,586
     - top-route.rst
   * - kit-1
     - cre_slice
     - kit-update ECO on a copy of route-3 (trial): final, GDS, views, 273 of 33,783 instances changed
     - +8.8 (+20.4 before the update)
     - 0
     - +4.1 at FF
     - not reported (incremental)
     - 0
     - 58.84% (58.79% before)
     - eco.rst
   * - route-2-top
     - cre_top
     - detailed route, iteration 5 (stopped)
     -
     -
     -
     -
     - 6,922 (iteration 5), all in the south strip
     -
     - top-route.rst
   * - signoff-slice-5
     - cre_slice
     - whole sign-off of route-3 with the widened bench: SIGNOFF PASS, 28 passed
     - +20.4
     - 0
     - +3.4 at FF
     - 0
     - 0
     - 18,929 die
     - signoff-slice.rst
   * - cts-9-top
     - cre_top
     - clock tree, buffers under gates of at most eight registers sized to BUFx4
     - -22.6
     - -142.9
     - -24.5 (FF)
     -
     -
     - 93,278
     - top-route.rst
   * - grt-6-top
     - cre_top
     - global route and repair
     - -29.1
     - -94.3
     - -33.7 (FF)
     - 0
     -
     - 93,379
     - top-route.rst
   * - route-3-top
     - cre_top
     - detailed route, iteration 8 (stopped)
     -
     -
     -
     -
     - 2,035 (iteration 8), most in the south strip at x = 220 to 260 um
     -
     - top-route.rst
   * - eco-2
     - cre_slice
     - kit-update ECO in the project's tree: final, GDS, views, 273 of 33,783 instances changed
     - +8.8 (+20.4 before the update)
     - 0
     - +4.1 at FF
     - not reported (incremental)
     - 0 (router)
     - 58.84%
     - eco.rst
   * - signoff-slice-eco-1
     - cre_slice
     - sign-off of eco-2: SIGNOFF FAIL, 26 passed; frozen, routing and DRC failed
     - +8.8
     - 0
     - +4.1 at FF
     -
     - 97 corner spacing (routing check)
     - 18,929 die
     - eco.rst
   * - eco-3
     - cre_slice
     - kit-update ECO with the routed nets' neighbours routed too (reverted): 274 of 33,783 instances changed, 2,613 nets with other wires
     - +7.2
     - 0
     - +4.6 at FF
     - not reported (incremental)
     - 0 (router)
     - 58.84%
     - eco.rst
   * - signoff-slice-eco-2
     - cre_slice
     - sign-off of eco-3: SIGNOFF OPEN, 27 passed; routing and DRC open
     - +7.2
     - 0
     - +4.6 at FF
     -
     - 234 corner spacing (routing check)
     - 18,929 die
     - eco.rst
   * - place-16-top
     - cre_top
     - placement, routability-driven second pass (stopped before legalization)
     -
     -
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - place-17-top
     - cre_top
     - placement, legalization padding on many-input masters
     - +42.3
     - 0
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - place-18-top
     - cre_top
     - placement, -incremental second pass (skipped by the placer)
     - -868.6
     - -601,996
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - place-19-top
     - cre_top
     - placement, target density 0.50
     - -93.4
     - -2,403.7
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - place-20-top
     - cre_top
     - placement, -skip_initial_place second pass (stopped)
     -
     -
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - place-21-top
     - cre_top
     - placement, many-pin clusters spread 1.7 times both ways
     - -162.7
     - -2,937.9
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - eco-4
     - cre_slice
     - kit-update ECO with every net routed again from its guides: final, GDS, views, 273 of 33,783 instances changed, 11,523 nets with other wires
     - +6.7 (+20.4 before the update)
     - 0
     - +4.4 at FF
     - not reported (incremental)
     - 0 (router)
     - 58.84%
     - eco.rst
   * - signoff-slice-eco-3
     - cre_slice
     - sign-off of eco-4: SIGNOFF PASS, 29 passed
     - +6.7
     - 0
     - +4.4 at FF
     -
     - 0 (routing and DRC pass)
     - 18,929 die
     - eco.rst
   * - place-22-top
     - cre_top
     - placement with the many-pin clusters spread 2.2 times in height
     - +42.3
     - 0
     - not run
     - not run
     - not run
     - 91,623 (slices included), 75%
     - top-route.rst
   * - place-23-top
     - cre_top
     - placement, spread cells at even heights (trial, option not kept)
     - +42.3
     - 0
     - not run
     - not run
     - not run
     -
     - top-route.rst
   * - cts-10-top
     - cre_top
     - clock tree of place-22-top (7,172 hold buffers)
     - -23.2
     - -148.9
     - -24.2 (FF)
     -
     -
     -
     - top-route.rst
   * - grt-7-top
     - cre_top
     - global route of cts-10-top (stopped by the stage's timing gate after repair)
     - -98.8
     - -314.2
     - -33.0 (FF)
     - 0
     -
     - 93,366
     - top-route.rst
   * - grt-8-top
     - cre_top
     - global route of cts-10-top with the last slew repair
     - -47.0
     - -136.2
     - -33.1 (FF)
     - 0 (first round); 2 gcells at +1 in the stage's report
     -
     - 93,392
     - top-route.rst
   * - route-4-top
     - cre_top
     - detailed route of grt-8-top, iteration 2 (stopped)
     -
     -
     -
     -
     - 23,945 (iteration 2; 63,306 and 25,526 after 0 and 1)
     -
     - top-route.rst
   * - route-5-top
     - cre_top
     - detailed route of grt-8-top, iteration 5 (stopped)
     -
     -
     -
     -
     - 9,875 (iteration 5; 6,061 at y = 20 to 25 um)
     -
     - top-route.rst
   * - cts-12-top
     - cre_top
     - clock tree of place-17-top (padded many-input cells; 7,183 hold buffers)
     - -23.1
     - -183.9
     - -24.4 (FF)
     -
     -
     - 93,273
     - top-route.rst
   * - grt-9-top
     - cre_top
     - global route of cts-12-top
     - -47.3
     - -152.9
     - -38.7 (FF)
     - 0 (first round); 1 gcell at +1 in the stage's report
     -
     - 93,421
     - top-route.rst
   * - grt-9b-top
     - cre_top
     - global route of cts-12-top with the band's M2-M4 capacity cut (trial, stopped)
     -
     -
     -
     - 1,715 (first round)
     -
     -
     - top-route.rst
   * - route-6-top
     - cre_top
     - detailed route of grt-9-top, iteration 8 (stopped)
     -
     -
     -
     -
     - 2,926 (iteration 8; route-3-top 2,035)
     -
     - top-route.rst
   * - place-24-top
     - cre_top
     - placement, read cone spread 1.8 in x (trial)
     - -77.2
     - -299.6
     -
     -
     -
     -
     - top-route.rst
   * - place-25-top
     - cre_top
     - placement, read cone spread 1.5 in x and 1.25 in y (trial)
     - +7.8
     - 0
     -
     -
     -
     -
     - top-route.rst
   * - place-26-top
     - cre_top
     - placement, partial blockage over the band at 75% (trial)
     - -423.5
     - -36,660.6
     -
     -
     -
     -
     - top-route.rst
   * - place-27-top
     - cre_top
     - placement, partial blockage over the band at 60% (trial)
     - -5.9
     - -15.2
     -
     -
     -
     -
     - top-route.rst
   * - place-28-top
     - cre_top
     - placement, partial blockage over the band at 45% (trial)
     - -32.7
     - -46.2
     -
     -
     -
     -
     - top-route.rst
   * - place-29-top
     - cre_top
     - placement, partial blockage over a wider band at 60% (trial)
     - -84.3
     - -1,806.1
     -
     -
     -
     -
     - top-route.rst
   * - place-30-top
     - cre_top
     - placement, partial blockage over the band at 30% (trial)
     - -25.7
     - -373.5
     -
     -
     -
     -
     - top-route.rst
   * - place-31-top
     - cre_top
     - placement, the band at 70% and a ring at 88% (trial)
     - -7.1
     - -7.1
     -
     -
     -
     -
     - top-route.rst
   * - place-32-top
     - cre_top
     - placement, the band at 70%, target density 0.55 (trial)
     - -79.7
     - -368.3
     -
     -
     -
     -
     - top-route.rst
   * - place-33-top
     - cre_top
     - placement, the band at 65% and the rows above it at 85% (trial; the flow's from aed347a)
     - +30.4
     - 0
     -
     -
     -
     -
     - top-route.rst
   * - place-34-top
     - cre_top
     - placement, global placer padding two sites a side (trial)
     - -1,374.0
     - -561,705.8
     -
     -
     -
     -
     - top-route.rst
   * - place-35-top
     - cre_top
     - placement, global placer padding three sites a side (trial)
     - -421.2
     - -38,419.9
     -
     -
     -
     -
     - top-route.rst
   * - cts-13-top
     - cre_top
     - clock tree of place-27-top (trial)
     - -40.9
     - -526.3
     - -34.1 (FF)
     -
     -
     -
     - top-route.rst
   * - cts-14-top
     - cre_top
     - clock tree of place-33-top (trial, and the flow at aed347a with the same figures)
     - -23.5
     - -90.3
     - -62.8 (FF)
     -
     -
     -
     - top-route.rst
   * - grt-10-top
     - cre_top
     - global route of cts-14-top, stopped in its last repair (no database)
     - -17.3 (after setup repair)
     -
     - -83.3
     - 362 (first round; the flow's run 320)
     -
     -
     - top-route.rst
   * - grt-11-top
     - cre_top
     - global route of cts-14-top without the last repair (trial), stopped in its hold repair
     - -17.3 (after setup repair)
     -
     - -83.3 (start of hold repair)
     - 362 (first round)
     -
     -
     - top-route.rst
   * - grt-12-top
     - cre_top
     - first global route of cts-14-top alone, no repairs (trial, for route-7-top)
     -
     -
     -
     - 362
     -
     -
     - top-route.rst
   * - route-7-top
     - cre_top
     - detailed route of grt-12-top, iteration 2 (trial, stopped)
     -
     -
     -
     -
     - 8,046 (iteration 2; route-6-top 15,373)
     -
     - top-route.rst
   * - place-36-top
     - cre_top
     - placement, blockages 65 / 75 / 85% over y = 1-21 / 21-30 / 30-40 um (trial)
     - -29.0
     - -52.2
     -
     -
     -
     - 91,441
     - top-route.rst
   * - place-37-top
     - cre_top
     - placement, blockages 65 / 85 / 85% over y = 1-21 / 21-30 / 30-40 um (trial; the flow's since 380b8cb)
     - +42.3
     - 0
     -
     -
     -
     - 91,439
     - top-route.rst
   * - cts-15-top
     - cre_top
     - clock tree of place-33-top, signal nets round the slices, tree buffers out of the slices (trial)
     - -20.4
     - -131.8
     - -57.7 (FF)
     -
     -
     - 93,350
     - top-route.rst
   * - cts-16-top
     - cre_top
     - clock tree of place-33-top, every tree buffer beside a slice moved to its loads (trial, stopped in repair)
     - -98.8 (before repair)
     - -1,404.3
     - -107.6 (before repair)
     -
     -
     -
     - top-route.rst
   * - cts-17-top
     - cre_top
     - clock tree of place-37-top, signal nets round the slices, leaf buffers out of the channels (trial; the flow's since 380b8cb)
     - -16.1
     - -119.3
     - -11.7 (FF)
     -
     -
     - 93,199
     - top-route.rst
   * - grt-13-top
     - cre_top
     - global route of cts-15-top (trial), stopped by the stage's timing gate
     - -6.9
     - -13.3
     - -79.3 (FF)
     - 0
     -
     - 93,433
     - top-route.rst
   * - grt-14-top
     - cre_top
     - global route of cts-17-top (trial), stopped after its first round
     -
     -
     -
     - 513 (first round, one clock net across slices 1 and 2)
     -
     -
     - top-route.rst
   * - cts-18-top
     - cre_top
     - clock tree of place-37-top, the flow at 4c178cb (clock nets across a slice copied into the strip)
     - -16.1
     - -119.3
     - -11.7 (FF)
     -
     -
     - 93,210
     - top-route.rst
   * - grt-15-top
     - cre_top
     - global route of cts-18-top, the flow at 4c178cb
     - -3.8
     - -3.8
     - -18.9 (FF)
     - 0
     -
     - 93,297
     - top-route.rst
   * - route-8-top
     - cre_top
     - detailed route of grt-15-top, the flow at d457824 (fourteen threads, 66 minutes)
     -
     -
     -
     -
     - 0 (after iteration 9)
     - 93,297
     - top-route.rst
   * - eco-stage-1-top
     - cre_top
     - the ECO stage on route-8-top's database, the flow at d399923 (stopped in its route, no database)
     - -39.5 (before the ECO, extracted)
     - -393.5
     - -64.1 (SS, before the ECO)
     -
     - 112 (ECO route, iteration 37; not converging)
     -
     - top-route.rst
   * - eco-stage-2-top
     - cre_top
     - the ECO stage on route-8-top with every net routed again, and the final database, the flow at 6dfc86e
     - -75.2 (final, extracted)
     - -823.7
     - -14.2 (FF)
     -
     - 0 (after iteration 8)
     - 93,361, 76%
     - top-route.rst
   * - eco-stage-3-top
     - cre_top
     - the ECO stage on route-8-top's complete parasitics, every net routed again, and the final database, the flow at 19f6bfa
     - -4.0 (final, extracted)
     - -8.7
     - -13.5 (FF)
     -
     - 0 (after iteration 11)
     - 93,305, 76%
     - top-route.rst
   * - eco-stage-4-top
     - cre_top
     - the ECO stage with tie cells beside each load and a 20% repair margin, the flow at 2321440; route converged, no database (the stage's script was edited while it ran)
     -
     -
     - -14.9 (repair)
     -
     - 0 (after iteration 32, 2 h 6 min)
     -
     - top-route.rst
   * - eco-stage-5-top
     - cre_top
     - the ECO stage with the shadow's 768 entry buffers sized up (stopped in the incremental global route after 46 min)
     - +3.1 (repair)
     -
     - -26.1 (repair)
     -
     -
     -
     - top-route.rst
   * - eco-stage-6-top
     - cre_top
     - the ECO stage of 4103c0f (tie cells, far leaves moved, the grid again at a halo of 1.89 um, parasitics before constraints) and the final database
     - -8.9 (final, extracted)
     - -23.7
     - -26.4 (FF)
     -
     - 0 (after iteration 8, 1 h 20 min)
     - 93,309, 76%
     - top-route.rst
   * - pins-trial-top
     - cre_top
     - floorplan, and a stand-in placement and stitch on a hand-made slice abstract, before and after the west-edge scan pins (trial, timing not run)
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - route-4
     - cre_slice
     - final, GDS, views (the RTL of 194e412); ECO stage run again with every net routed (a1295d0)
     - +5.9
     - 0
     - +7.5 at FF
     - 0
     - 0 (ECO after iteration 7)
     - 18,929 die, 59%
     - routing.rst
   * - signoff-slice-6
     - cre_slice
     - whole sign-off of route-4 before its ECO was run again: SIGNOFF FAIL (routing, drc: corner spacing after the ECO's partial route; record)
     - +5.9
     - 0
     - +7.2 at FF
     - 0
     - 3 + 9 corner-spacing markers
     - 18,929 die
     - signoff-slice.rst
   * - place-38-top
     - cre_top
     - detailed placement (trial, RTL of 194e412, flow of 571b3d2; the scan scripts were changed under the running stage, result discarded)
     - -280.8
     - -1,105.4
     - not run
     - not run
     - not run
     -
     - placement.rst
   * - place-39-top
     - cre_top
     - detailed placement (trial, RTL of 194e412, flow of 628ef41: scan pins west, scheduler pins free on the south edge, tie cells; slice views from its placement)
     - +44.6
     - 0
     - not run
     - not run
     - not run
     - 84,891 cells at synthesis
     - placement.rst
   * - place-40-top
     - cre_top
     - detailed placement (trial, the mended RTL and flow of d01336c, slice views of route-4)
     - +49.9
     - 0
     - not run
     - not run
     - not run
     - 100,196 cells at synthesis, 77% (slices included)
     - placement.rst
   * - signoff-slice-7
     - cre_slice
     - whole sign-off of route-4 after its ECO, --record: SIGNOFF PASS, 28 checks
     - +6.2
     - 0
     - +7.5
     - 0
     - 0
     - 18,929 die
     - signoff-slice.rst
   * - cts-19-top
     - cre_top
     - clock tree (trial, place-40-top); its global route stopped at the crossing check on two repair nets moved across a slice by the legalization
     - -31.5
     - -282.0
     - -54.8 at FF
     - not run
     - not run
     - mean latency 780.3 ps, skew 192.2 ps at SS
     - top-route.rst
   * - place-41-top
     - cre_top
     - detailed placement (trial, the flow of 5062b09: pins placed again after the timing-driven pass)
     - +49.9
     - 0
     - not run
     - not run
     - not run
     - 100,196 cells at synthesis
     - placement.rst
   * - eco-5
     - cre_slice
     - kit-update ECO of route-4 with every net routed again: repair of 25 cells and 1 buffer after the replacement, final, GDS, views, 293 of 33,730 instances changed
     - +7.7 (+5.9 before the update, -8.2 after it)
     - 0
     - +6.8 at FF
     - not reported (incremental)
     - 0 (router)
     - 4,727 cells
     - eco.rst
   * - signoff-slice-eco-4
     - cre_slice
     - sign-off of eco-5, --record: SIGNOFF PASS, 29 passed
     - +7.7
     - 0
     - +6.8 at FF
     -
     - 0 (routing and DRC pass)
     - 18,929 die
     - eco.rst
   * - place-42-top
     - cre_top
     - detailed placement in the build (the flow of b2a629f, slice views of route-4 after its ECO stage)
     - +51.4
     - 0
     - not run
     - not run
     - not run
     - 94,192, 77%
     - placement.rst
   * - cts-20-top
     - cre_top
     - clock tree of place-42-top (the flow of b2a629f); its global route (grt-16-top) was stopped in its last repair after -65.0 ps of setup at the request ports' clock-gate enables
     - -37.2
     - -864.4
     - -66.1 at FF
     - not run
     - not run
     - mean latency 811.6 ps, skew 180.1 ps at SS
     - top-route.rst
   * - cts-21-top
     - cre_top
     - clock tree with the request ports' gates copied beside their registers (a2951b2)
     - -29.9
     - -173.0
     - -75.4 at FF
     - not run
     - not run
     - port registers -39.8 to +28.0 ps at SS
     - top-route.rst
   * - cts-22-top
     - cre_top
     - clock tree with the collective registers' gate copies fed from the level above (50527ad)
     - -29.9
     - -424.1
     - -34.5 at FF
     - not run
     - not run
     - port registers -39.7 to +27.5 ps at SS
     - top-route.rst
   * - grt-18-top
     - cre_top
     - global route of cts-22-top, stopped in its last repair
     - -27.9 after the setup repair
     - -54.6
     - -40.5 after the hold repair
     - 812 (first round), 1,029 in 845 gcells after the repairs
     - not run
     -
     - top-route.rst
   * - trial-grt-1 to trial-grt-7
     - cre_top
     - global route without repair on place-42-top's tree with the shadow gates' roots taken out, and layer and clock-layer variants (side folder)
     -
     -
     -
     - 359 (roots out), 145 (and M4/M6 reserve 0.05), 56 and 36 with clock nets on M2 and M3
     - not run
     -
     - top-route.rst
   * - place-43-top
     - cre_top
     - placement of the RTL with the merge's registered gate enables and the withdrawn held command (1e7ecb1)
     - -10.3
     - -10.3
     -
     -
     -
     - 94,163 (77% of the core with the slices)
     - placement.rst
   * - cts-23-top
     - cre_top
     - clock tree of place-43-top (c22bd04): the south strip's H-tree went through the channels
     - -212.1
     - -18,000.6
     - -80.5 at FF
     -
     -
     - registers 726.9 to 1,099.4 ps at SS
     - top-route.rst
   * - cts-24-top
     - cre_top
     - clock tree of place-43-top with channel trees (70b6fa6)
     - -148.7
     - -7,231.9
     - -50.3 at FF
     -
     -
     - registers 787.4 to 898.8 ps at SS (skew 111.4), port registers -41.8 to +69.6 ps
     - top-route.rst
   * - grt-19-top
     - cre_top
     - global route of cts-24-top (70b6fa6); stopped with GRT-0232 in the route after the last slew repair
     - -38.0 after the setup repair
     - -56.0
     - -127.9 after the hold repair
     - 38 (first round); 61 in 55 gcells in the last report
     - not run
     -
     - top-route.rst
   * - trial-lift
     - cre_top
     - cts-24-top's flow with late leaves fed from their parents' inputs (side folder, not committed)
     - -160.5
     - -7,450.6
     - -109.9 at SS
     -
     -
     - registers 787.4 to 929.4 ps at SS (skew 142.0)
     - top-route.rst
   * - trial-channels
     - cre_top
     - place-43-top's flow with the channels closed to cells from 92 to 223 um (side folder, not committed)
     - -322.6
     - -5,752.5
     -
     -
     -
     - 94,195
     - placement.rst
   * - grt-20-top
     - cre_top
     - global route of cts-24-top without hold repair (b3f5292); passed on to the detailed route with the gate at 70 ps (2d38bb1)
     - -65.5
     - -492.7
     - -127.9 at SS, no hold repair
     - 38 (first round); 16 after the repair's route
     -
     - 96,526
     - top-route.rst
   * - route-9-top
     - cre_top
     - detailed route of grt-20-top (3abe72d), stopped after iteration 7
     -
     -
     -
     -
     - 5,682 after iteration 7 (5,516 in x = 260 to 320 um, y = 10 to 40 um)
     -
     - top-route.rst
   * - grt-21-top
     - cre_top
     - grt-20-top's flow with M2 and M3 held at 0.55 over the multiplexer's box (d1636e8), stopped after the first round
     -
     -
     -
     - 1,879 (first round)
     -
     -
     - top-route.rst
   * - place-44-top
     - cre_top
     - place-43-top's flow with the south band's partial blockages to x = 325 um (847f46b)
     - +16.0
     - 0
     -
     -
     -
     - 94,172 (77% of the core with the slices)
     - placement.rst
   * - trial-blockages-345
     - cre_top
     - place-44-top's flow with the blockages to x = 345 um (side folder, not committed)
     - -1,025.8
     - -118,965.5
     -
     -
     -
     - 95,620
     - placement.rst
   * - cts-25-top
     - cre_top
     - clock tree of place-44-top (847f46b); 13,521 hold buffers
     - -678.8
     - -15,623.7
     - -68.1 at SS
     -
     -
     - registers 827.9 to 910.3 ps at SS (skew 82.4), port registers -26.1 to +34.5 ps
     - top-route.rst
   * - grt-22-top
     - cre_top
     - global route of cts-25-top, stopped in its first slew repair
     -
     -
     -
     - 0 (first round)
     -
     -
     - top-route.rst
   * - trial-fences
     - cre_top
     - place-44-top's flow with the pools' registers fenced into single channels during the global placement (side folder, not committed)
     - -604.1
     - -53,163.6
     -
     -
     -
     - 94,906
     - placement.rst
   * - trial-fences-swapped
     - cre_top
     - the same with pools 2 and 3 swapped (side folder, not committed)
     - -786.0
     - -53,463.6
     -
     -
     -
     - 94,914
     - placement.rst
   * - trial-fences-gates
     - cre_top
     - the fences grown over the unnamed gates, three steps (side folder, not committed)
     - -573.7
     - -144,510.5
     -
     -
     -
     - 94,436
     - placement.rst
   * - trial-fences-south
     - cre_top
     - the pools with their gates in soft fences in the south strip during the global placement (side folder, not committed)
     - -423.4
     - -37,935.6
     -
     -
     -
     - 94,818
     - placement.rst
   * - route-4-again
     - cre_slice
     - route-4's flow built again on a new machine (adf2261), final and views; 6_final.odb sha1 dedafc72 as route-4's
     - +5.9
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 18,929 die, 59%
     - routing.rst
   * - side-base
     - cre_top
     - place-44-top's flow against the slice's placement views (side folder, adf2261)
     - +32.5
     - 0
     -
     -
     -
     -
     - placement.rst
   * - side-fence-1
     - cre_top
     - each pool in an INCLUSIVE region of the south strip during the global placement (side folder, not committed)
     - -249.8
     - -9,992.1
     -
     -
     -
     -
     - placement.rst
   * - side-fence-2 to side-fence-6
     - cre_top
     - smaller regions, closed channels or density 0.66 (side folders, not committed): global placement diverged or stopped
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - side-group-1, side-group-2
     - cre_top
     - pools held FIRM in boxes through the timing-driven pass (side folders): GPL-0305
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - place-45-top
     - cre_top
     - the build's placement of e98fd0c (pools held FIRM): GPL-0305 in the timing-driven pass
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - side-move-1
     - cre_top
     - pools moved into the south strip after the global placement, flow of 7166a3d (side folder)
     - -566.4
     - -205,282.0
     -
     -
     -
     -
     - placement.rst
   * - place-46-top
     - cre_top
     - the build's placement of 7166a3d, stopped unfinished
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - side-move-1-cts
     - cre_top
     - the tree stage on side-move-1's flow (5a5ba32, side folder): DPL-0036 at the legalization after the slices' clock feeds, 52 cells; placement -565.6 ps
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - route-4-again-2
     - cre_slice
     - route-4's flow built again in an empty build folder (c605bbe); 6_final.odb sha1 dedafc72 as route-4's
     - +5.9
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 18,929 die, 59%
     - routing.rst
   * - signoff-slice-8
     - cre_slice
     - sign-off of route-4-again-2 (c605bbe, no --record): SIGNOFF PASS, 29 passed, record 25 of 25
     - +6.2
     -
     - +7.5
     -
     -
     -
     - signoff-slice.rst
   * - eco-6
     - cre_slice
     - kit-update ECO of route-4-again-2 (c605bbe), eco-5 repeated; 0.87% of instances changed
     - +7.7
     - 0
     - +6.8 at FF
     -
     - 0
     -
     - eco.rst
   * - signoff-slice-eco-5
     - cre_slice
     - sign-off of eco-6 (c605bbe, no --record): SIGNOFF PASS, 30 passed
     -
     -
     -
     -
     -
     -
     - eco.rst
   * - merge-proof-1
     - cre_top
     - make merge-proof (c605bbe): PASS; probes: pointer wrap caught, head gate pin edit passed
     -
     -
     -
     -
     -
     -
     - formal.rst
   * - place-47-top
     - cre_top
     - the top's placement at c605bbe (place-44-top's flow), from an empty build folder
     - +16.0
     - 0
     -
     -
     -
     - 94,172 (77% of the core with the slices)
     - top-route.rst
   * - cts-26-top
     - cre_top
     - clock tree of place-47-top; 13,521 hold buffers, 174 detours
     - -678.8
     - -15,627.9
     - -68.1 at SS
     -
     -
     - registers 827.9 to 910.3 ps at SS (skew 82.4), port registers -26.1 to +34.5 ps
     - top-route.rst
   * - grt-23-top
     - cre_top
     - global route of cts-26-top, stopped by its timing gate after the setup repair
     - -438.2
     - -4,291.4
     - -109.9 at SS (left to the ECO stage)
     - 0 (first round)
     -
     -
     - top-route.rst
   * - signoff-top-5
     - cre_top
     - sign-off at c605bbe with no top layout: SIGNOFF FAIL (5 passed; the layout checks fail on the missing database, mutants open at 24 of 30)
     -
     -
     -
     -
     -
     -
     - signoff-top.rst
   * - targets-1
     - both
     - make targets at c605bbe with no top layout: fails on report-cre_top, scan-shift (top) and flat-timing; the slice's, the floorplan check and grant latency pass
     -
     -
     -
     -
     -
     -
     - targets.rst
   * - eco-top-none
     - cre_top
     - the top's kit-update ECO, its sign-off and the manifest at c605bbe with no frozen top: fail (ORD-0007), SIGNOFF ERROR (no frozen_except.toml), fail (no folder)
     -
     -
     -
     -
     -
     -
     - eco.rst
   * - pool-bench-1
     - cre_top
     - make pool-bench at e86778c: passes (23 returns held, push buffer 8); with the room test taken out, or at most 6 on the registered count, the pool's assertion stops it
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - place-48-top
     - cre_top
     - the top's placement at e86778c (return queue's head on registers)
     - +34.2
     - 0
     -
     -
     -
     - 94,245 (77% of the core with the slices)
     - top-route.rst
   * - cts-27-top
     - cre_top
     - clock tree of place-48-top; 10,772 hold buffers, 188 detours
     - -129.4
     - -7,457.9
     - -96.9 at SS
     -
     -
     - registers 824.3 to 907.9 ps at SS (skew 83.5), port registers -23.9 to +36.9 ps
     - top-route.rst
   * - grt-24-top
     - cre_top
     - global route of cts-27-top; passes its timing gate
     - -3.6
     - -3.6
     - -105.1 at SS (left to the ECO stage)
     - 162 (two nets over slices 1 and 2)
     -
     -
     - top-route.rst
   * - bench-s20
     - cre_top
     - signoff run --only lock,design,bench at e86778c: 16 of 16 items, grant latency 3 cycles, the figures of signoff-top-5
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - mutants-s20
     - cre_top
     - signoff run --only mutants at e86778c: 24 of 30, 17 of 20, the same survivors
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - route-10-top
     - cre_top
     - detailed route of grt-24-top, to iteration 30 (6,372 s, 14 threads); on extracted parasitics
     - -63.1
     - -1,153.9
     - -126.1 at SS, -101.6 at FF (before the ECO stage)
     -
     - 32 (31 on three nets across slices)
     -
     - top-route.rst
   * - place-49-top
     - cre_top
     - placement trial at b2a85ee with the partial blockages over x = 105 to 325 um; stopped in its repair, not judged
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - eco-stage-7-top
     - cre_top
     - ECO stage of route-10-top with b2a85ee's eco.tcl (38 electrical violations repaired, 5 detours, 1,537 cells changed, every net routed again) and the final database; final report
     - -125.7
     - -778.8
     - -125.0 at SS, -100.8 at FF
     -
     - 0
     - 96,694 (79%)
     - top-route.rst
   * - signoff-top-slack-1
     - cre_top
     - signoff run --only slack at 519c9fa on eco-stage-7-top's final: FAIL, setup -125.75 ps, hold -125.04 ps (equal to the flow's final report)
     - -125.8
     - -778.8
     - -125.0 at SS, -101.2 at FF
     -
     -
     -
     - signoff-top.rst
