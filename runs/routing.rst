Routing of the slice
====================

The slice was routed with ``make slice-route`` from the clock tree of run cts-4
(runs/clock-tree.rst), on M2 to M6 with clock nets on M4 to M6, a global-route layer adjustment of
0.25 on every layer and four threads.

Global route (grt-1)
--------------------

The first pass needed extra iterations and ended without overflow. Electrical repair inserted one
buffer, setup repair resized one gate, and hold repair on global-route parasitics added 217 delay
cells. The stage took 302 s.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              321933         86025           26.72%             0 /  0 /  0
    M3              445005        187999           42.25%             0 /  0 /  0
    M4              337548         42905           12.71%             0 /  0 /  0
    M5              392769         63844           16.25%             0 /  0 /  0
    M6              304670          5694            1.87%             0 /  0 /  0
    Total          1801925        386467           21.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 276043 um

    SS setup wns 15.2 tns 0.0 violating 0
    SS hold wns 17.4 tns 0.0 violating 0
    FF hold wns 7.4 tns 0.0 violating 0
    SS port registers 180 from the mean -20.8 to 9.5
    FF port registers 180 from the mean -12.9 to 12.6

The worst setup paths end at the enables of the metadata queue's clock gates
(``u_input.start_index[2] -> u_metadata.g_queue[1].u_gate.u_icg/ENA``, +15.2 ps), whose clock pins
sit a gated branch ahead of the registers. Detailed routing was started from this database.

Detailed route (route-1)
------------------------

A first start stopped at once on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``; the
layers are now given by ``set_routing_layers`` in the session. The second run converged:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed
   * - 0
     - 8,649
     - 27 min 33 s
   * - 1
     - 1,054
     - 41 min 22 s
   * - 2
     - 729
     - 18 min 48 s
   * - 3
     - 10
     - 7 min 58 s
   * - 4 to 6
     - 1, 1, 0
     - 1 min 43 s

The route took 5,910 s in all (peak memory 10.9 GB), four to five times the global placement,
clock tree and global route together, and leaves 226,304 um of wire (M2 45,479, M3 110,613, M4
32,057, M5 34,922, M6 3,230 um) and 312,372 vias. Most of the first two iterations went to the
crowded lower metals between the SRAM pin columns and the datapath: M3 carries half the wire.

On the extracted parasitics of the routed database, before the ECO stage:

::

    eco: setup wns 21.3 ps, hold wns 4.8 ps, 31 slew, capacitance and fanout violations

The 31 misses are input slews of up to 363.5 ps against Liberty's 320 ps, on gates fed by two nets
that the estimate had left just under the limit.

Worst path of the final database at SS (``6_final_timing.txt``, extracted parasitics), the bank
select of the adder lanes' operand registers:

::

    fanout  cap  slew  delay   time
                 17.4    0.0  286.9 ^ u_rmw.issue_select[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         2  2.2  41.0   71.1  358.0 ^ u_rmw.issue_select[5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        53 63.4  70.7   38.7  396.7 ^ place2051/Y (BUFx10_ASAP7_75t_L)
         2  2.0  84.8  179.6  576.3 v _29362_/Y (OAI22x1_ASAP7_75t_R)
        ...
        28 22.0  93.5   69.5  837.2 v _29737_/Y (MAJx2_ASAP7_75t_SL)
        ...
                 17.2    0.1 1133.7 v u_rmw.g_lane[0].u_add.stage1_a[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             21.3   slack (MET)

The select buffer ``place2051`` drives 53 pins over 63 fF, and its slew at the far pins
(``_29362_/A1`` and its neighbours) is what the sign-off's electrical check finds over 320 ps.

Route of the integrated slice (route-2)
---------------------------------------

The slice RTL with the held slot and the 2-bit command code was taken from synthesis through the
ECO stage with ``make slice-views`` on eight threads (``OPENROAD="openroad -threads 8 ..."``), with
the scripts of ``67cf984``. Synthesis, floorplan, placement, clock tree and global route took 94,
62, 183, 249 and 306 s. Detailed routing converged to no violations in 4,307 s on a machine that
other runs loaded to 12 to 25 threads. On the extracted parasitics, before the ECO stage:

::

    SS setup wns 17.4 tns 0.0 violating 0
    SS hold wns 20.2 tns 0.0 violating 0
    FF setup wns 227.4 tns 0.0 violating 0
    FF hold wns -1.0 tns -1.9 violating 2
    eco: 16 cells added or resized
    eco: 32 nets routed again

The two hold misses at FF were repaired with 16 added or resized cells. The incremental detailed
route that follows the ECO reopened with 323 violations after its first iteration and was stopped
while still iterating, so this run has no 6_final database, GDS or views. The detailed
router's incremental mode re-routes each region it touches from scratch and takes about as long a
pass as the full route; the ECO stage should give the router only the changed nets' regions, or
run fewer larger iterations, and is open.

The picture ``doc/images/cre_slice_route.png`` (``make picture``) shows the routed slice of run
route-1, on the RTL before the held slot and the 2-bit command code.

Route-3: shift-mode removal and slew margin
-------------------------------------------

Route-1's sign-off left two misses that every stage of the flow could have repaired: the removal
of ``rst_n`` at the reset synchronizer in the shift mode (-20.4 ps), which the functional
constraints leave without a hold check, and 17 to 31 input slews over the limit after detailed
routing. Commit ``f2959e8`` adds a hold repair of the resets' removal, timed as the shift
constraints time it, to the clock-tree, global-route and ECO stages, gives the repair after global
route a 20 ps slew and capacitance margin, and raises the slice's hold margin from 8 to 12 ps
(route-2 lost 9 ps of hold between global and detailed route). The run used eight threads on a
shared machine.

::

    cts: [INFO RSZ-0032] Inserted 7835 hold buffers.       (functional and shift paths)
    cts: [INFO RSZ-0032] Inserted 6 hold buffers.          (reset removal)
    global route: setup wns 10.8 ps, hold wns 11.5 ps      (overflow 0, 277,715 um)
    detailed route: 0 violations                           (5,621 s)
    eco: setup wns 20.4 ps, hold wns 3.4 ps, 0 slew, capacitance and fanout violations
    eco: nothing to repair, the routed database is passed on unchanged

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (before the ECO)
     - route-3 (final)
   * - setup WNS at SS
     - +17.4 ps
     - +20.4 ps
   * - hold WNS (FF)
     - -1.0 ps
     - +3.4 ps
   * - hold buffers at the clock tree
     - 6,248 (route-1)
     - 7,841
   * - router violations
     - 0
     - 0
   * - utilization, fillers excluded
     - 58.4% (route-1)
     - 58.8%

The clock tree at SS has 5,795 registers with a mean insertion delay of 283.1 ps and 38.6 ps of
skew on the final database (``6_final_clock.txt``). The port registers lie within 12.9 ps of the
tree's mean at SS (``make port-skew-cre_slice``). The SRAMs of banks 1 and 3 are clocked about
60 ps after the mean, since their leaf buffers stand on the far side of the macros; their paths
meet timing.

The whole sign-off of route-3 (``signoff run signoff/cre_slice.toml --record``) is recorded in
signoff-slice.rst.

route-4: the slice at commit ``194e412``
-----------------------------------------

The slice was built again from its RTL at ``194e412``, in which an abort or a release acts only
on the chunk whose epoch its command carries and a contribution starts only while one slot-return
place stays free for a release. Synthesis gives 25,028 cells (5,801 flops), 88 fewer than route-3.
The stages ran on eight threads, with the times of ``reports/times.txt``:

::

    1_synth.v 71 s, 2_floorplan.odb 49 s, 3_place.odb 232 s, 4_cts.odb 308 s
    cts: [INFO RSZ-0032] Inserted 7552 hold buffers.
    5_1_grt.odb 412 s: SS setup wns 10.9 ps, FF hold wns 11.8 ps, overflow 0
    5_2_route.odb 3083 s: 9,381, 1,425, 1,006, 29, 5, 5, 0 violations after iterations 0 to 6
    eco: setup wns 5.1 ps, hold wns 0.8 ps, 90 slew, capacitance and fanout violations
    eco: 5 cells added or resized, 38 nets routed again, 0 violations
    6_final.odb 89 s

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - setup WNS at SS (final report)
     - +20.4 ps
     - +4.9 ps
   * - hold WNS at FF (final report)
     - +3.4 ps
     - +7.2 ps
   * - hold buffers at the clock tree
     - 7,841
     - 7,555
   * - router violations
     - 0
     - 0
   * - wire
     - 226,304 um (route-1)
     - 255,155 um
   * - utilization (final report)
     - 58.8%, fillers excluded
     - 59%
   * - clock tree at SS: mean, skew, port registers from the mean
     - 283.1 ps, 38.6 ps, within 12.9 ps
     - 296.6 ps, 50.7 ps, -2.6 to +13.0 ps

Banks 1 and 3's SRAMs are again clocked late (76.4 and 63.3 ps after the mean at SS), and their
paths meet timing. The views for the top were written from this database, one corner a session.
The flow's later changes to the placement, clock tree and scan scripts are gated by top settings:
the slice's placement and clock tree built again with them in a side folder at eight threads
wrote the same DEF as route-4's. In the build folder the placement then ran again as its stamp
was recomputed, and the clock tree's stamp was recomputed without running the stage.

The ECO stage of route-4 was run again with ``eco_route_all`` (``a1295d0``), after signoff-slice-6
found corner-spacing markers between the 38 nets it had routed and the held ones: the same five
cells, and every net routed again from its guides, 9,667, 1,523, 971, 43, 5, 5, 1 and 0
violations after iterations 0 to 7 (3,011 s for the stage at eight threads). The final report
reads SS setup +5.9 ps, FF hold +7.5 ps, TT hold +14.9 ps. The stamps of the clock tree, global
route and detailed route were recomputed for the new setting, which only the ECO stage reads,
without running those stages again.

route-4 built again on a new machine
------------------------------------

The build folder of a new machine starts empty, so the slice was built again from the commit
``adf2261`` (``make slice-views``, eight threads, the slice's flow and RTL unchanged since
route-4's ECO stage). The run repeats route-4 exactly: synthesis gives 25,028 cells and 5,801
flops, the detailed route leaves 9,381, 1,425, 1,006, 29, 5, 5 and 0 violations after iterations
0 to 6, the ECO stage 9,667, 1,523, 971, 43, 5, 5, 1 and 0, and ``6_final.odb`` has the sha1
``dedafc72`` that runs/release.rst records for route-4. The stages took 38, 24, 99, 147, 207,
2,694, 2,819 and 53 s (synthesis to final, from ``reports/times.txt``), part of the time beside
the top's placement trials. The views for the top were written from it, one corner a session.
