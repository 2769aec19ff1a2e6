Sign-off of the top (first pass)
================================

signoff-top-2: ``signoff run signoff/cre_top.toml -j 11 --record`` at ``bef7830`` on route-1-top's
final database and GDS (``build/cre_top/6_final.odb``, ``6_final.gds``), both modes, every
corner. An earlier start on the first final netlist (signoff-top-1) was stopped after its
netlist read failed on a net and an instance of the same name (runs/top-route.rst).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    OPEN  size         1 of 2 items passed, 77 s
            fail cells: 78665 cells (at most 54000), buffers and ties aside; 36000 planned [open: ...]
    PASS  design       14 of 14 items passed, 99 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    6 of 7 items passed, 164 s
            fail constant_output: 20 constant outputs not listed under [[allow]] what = "constant_output":
            result_header[100], result_header[101], result_header[102], result_header[103], result_header[35] and 15 more
    PASS  bench        14 of 14 items passed, 232 s
    FAIL  crossings    2 of 7 items passed, 353 s
            fail unlisted/func: 320 crossings with no [[crossing]] entry: ack (core_clk) to u_apb_bridge.u_ack_sync.meta
            (apb_clk), hold_address[9] (apb_clk) to u_config.target[9] (core_clk), ...
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 428 s
    FAIL  gatesim      19 of 20 items passed, 805 s
            fail final/test=models: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 41046 models:
            the abort sweep of an open slot from delay 23 did not reach both orders; move it with +race_first
    PASS  grid         7 of 7 items passed, 1588 s
    PASS  rtl          6 of 6 items passed, 1616 s
    OPEN  mutants      1 of 2 items passed, 1636 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  placement    4 of 4 items passed, 1822 s
    FAIL  lvs          6 of 7 items passed, 2018 s
            fail shorts: 496 shorts: contrib_data[65] to net11415, VDD to VSS to _000014_ to _000177_, ...
    PASS  power        4 of 4 items passed, 2109 s
    PASS  parasitics   3 of 3 items passed, 2444 s
    FAIL  electrical   7 of 13 items passed, 2444 s
            fail slew/func/SS: 259 pins over; worst clkbuf_0_u_scheduler.u_issue.g_grant[3].grant_clk/A 0.6165 ns (at most 0.32)
    FAIL  slack        34 of 45 items passed, 2456 s
            fail setup/func/SS: -0.11126 ns, g_link[0].u_ingress.beat_count[3]$_SDFF_PP0_/QN to
            g_link[0].u_ingress.u_head_gate.u_icg/ENA; 91 of 43122 endpoints miss, by 2.542 ns in all
            fail output_setup/func/SS: -0.15002 ns, sched_gnt_handle[54]$_SDFF_PN0_/QN to sched_gnt_handle[54]
            fail hold/func/SS: -0.064403 ns, sched_req_collective[17] to u_scheduler.u_request.g_port[2].collective[1]$_DFF_P_/D
            fail hold/shift/SS: -0.6478 ns, hold_wdata[31]$_DFF_P_/QN to u_config.staged_low[31]$_DFF_P_/D;
            236 of 43116 endpoints miss, by 73.6 ns in all
            fail removal/shift/FF: -0.002484 ns, rst_n to u_core_reset.meta$_DFF_PN0_/RESETN
    PASS  corners      11 of 11 items passed, 2456 s
    PASS  exceptions   3 of 3 items passed, 4613 s
    PASS  constrained  19 of 19 items passed, 4613 s
    FAIL  clocks       11 of 16 items passed, 4613 s
            fail port_skew/func/SS/core_clk: 0.15778 ns (at most 0.04715), sched_gnt_handle[62]$_SDFF_PN0_/CLK at 0.9569,
            mean 0.7991; 267 of 1442 port registers over
            fail slew/func/TT: 117.53 ps (at most 60), cfg_tenant_wdata[9]$_SDFF_PP0_/CLK; 26 of 20824 pins over
    PASS  sdc          23 of 23 items passed, 4620 s
    PASS  macros       15 of 15 items passed, 4621 s
    FAIL  drc          3 of 18 items passed, 4633 s
            fail rule/M4.S.2: 964 of 'Min. horizontal spacing between M4 : 40nm' at (244.11, 19.07) in cre_top, ...
            fail rule/M4.AUX.3: 396 of 'M4 may not bend' at (239.03, 10.27) in cre_top, ...
            (15 rules in all on metal 3 to 7 and vias 3; every place listed lies in the south strip)
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others
    FAIL  ir           1 of 2 items passed, 4670 s
            fail drop/VSS: 17.888 % (at most 2), 125 mV at delaybuf_291_core_clk (151.578, 49.68)

The run ended after the routing check (6,040 s in all):

::

    FAIL  routing      4 of 41 items passed, 6040 s
            fail rules/Lef58EolKeepOut/M2: 4797 in routing/violations.txt: ...
            fail rules/Lef58CutSpacingTable/V3: 591 ...; fail rules/Cut_Short/V2: 118 ...
    OPEN  levels       0 of 1 items passed, 0 s
            fail cre_slice: build/signoff/cre_slice/report.json says OPEN [open: listed at the block's level]
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cre_top (not signed off): 16 passed; failed: gatesim, structure, crossings, routing,
    ir, drc, lvs, slack, clocks, electrical; open: mutants, size, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

Power with the sustained workload: 138.84 mW (``runs/signoff.csv``). The levels check is open
because the slice's own run (signoff-slice-4) is open on its mutant score.

The checks that judge the design before layout pass (lock, design, bench, coverage, equiv, rtl,
sdc, constrained, exceptions), and so do grid, placement, macros, power, parasitics and corners.

Two failures came from the configuration, not the layout, and are mended in it at ``80267f2`` and
``78de6cd``; each check was run again alone on the same database and passes:

- structure: the result header's bits [7:3] of each link are zero by the header format and are
  driven from a constant; they are now listed as allowed constant outputs
  (``signoff run --only structure``: PASS, 7 of 7, "constant outputs that are listed: 20").
- crossings: synthesis keeps the register names of the APB bridge and the configuration block
  without their instance prefix, so the crossing entries named none of them; the entries now use
  the netlist's names (``signoff run --only crossings``: PASS, 7 of 7).

The rest are the first pass's misses and stand in ``signoff/pending`` with their causes: the
router's violations (lvs shorts, drc, and the routing check), slew, timing and port-register
skew in the congested south strip, the gate-level run of test=models, the mutant score and the
top's size. The VSS drop of 17.9% at a delay buffer of the clock tree at (151.6, 49.7) um, on the
row under slice 1, was not examined; with 496 shorts in the layout, among them one between VDD
and VSS, the static drop is not yet a figure of the grid.

Sign-off of the second pass (signoff-top-3)
-------------------------------------------

``signoff run signoff/cre_top.toml -j 11 --record`` at ``e51fefd`` on eco-stage-3-top's final
database and GDS (runs/top-route.rst: the flow at ``19f6bfa``, place-37-top, cts-18-top,
grt-15-top, route-8-top and the ECO stage with every net routed again), both modes, every corner,
5,087 s:

::

    PASS  lock, size, design, structure, placement, bench, crossings, coverage, equiv, grid,
          gatesim (20 of 20), rtl, parasitics, corners, power, exceptions, sdc, macros, levels, goals
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  lvs          7 of 8 items passed: nothing fails under the pending row cre_top:lvs: remove the row
    OPEN  electrical   fail slew/func/SS: 58 pins over; worst _140984_/A 0.5575 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.001808 ns, u_scheduler.u_request.g_port[3].collective[7]
                       to u_scheduler.u_request.g_lookup[3].format
                       fail output_setup/func/SS: -0.011275 ns, u_slice3/scan_out[0] to scan_out[16]
                       fail hold/func/SS: -0.022765 ns, sched_req_collective[6] to
                       u_scheduler.u_request.g_port[0].collective[6]; TT -0.022154, FF -0.024558 ns
                       fail hold/shift/SS: -0.2997 ns, hold_write to u_config.u_staging_gate.u_icg/ENA
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.050463 ns (at most 0.04715),
                       u_scheduler.u_request.u_shadow.g_entry[27].format_q; 1 of 1443 port registers over
                       fail slew/func/TT: 146.76 ps (at most 60); 43 of 20824 pins over
    FAIL  constrained  fail port_hold: 47 ports are timed against a clock for setup, with hold cut
    FAIL  drc          3 of 4 items passed: nothing fails under the pending row cre_top:drc: remove the row
                       note: the deck ran on 252 of the die's 1260 windows
    OPEN  ir           fail drop/VSS: 12.316 % (at most 2), 86.2 mV at delaybuf_97_core_clk (242.136, 49.68)
    FAIL  routing      6 of 7 items passed: nothing fails under the pending row cre_top:routing: remove the row
    SIGNOFF FAIL cre_top (not signed off): 20 passed; failed: routing, drc, lvs, constrained; open:
    mutants, ir, slack, clocks, electrical

Power with the sustained workload: 137.24 mW; wire length 993,960 um (``runs/signoff.csv``).

Routing, DRC and LVS pass on the second pass: the rows ``cre_top:routing``, ``cre_top:drc`` and
``cre_top:lvs`` are removed from ``signoff/pending``. The remaining misses and their causes:

- electrical: the netlist's one TIELO cell drives 29 loads across the die; 15 of them, the output
  buffers of the result header's zero bits, see 557 ps of slew at SS, and the repair buffers no net
  that a tie cell drives. The other pins, up to 383 ps, lie on nets that the ECO's route of every
  net lengthened after its repair. Since ``2321440`` the ECO stage gives each load of a constant a
  tie cell of its own and keeps the global route's 20% slew margin in its repair.
- slack: the request stage's inputs miss hold by 22 to 25 ps at every corner (runs/top-route.rst,
  eco-stage-3-top); the setup misses are 1.8 ps on a request-stage path and 11.3 ps from slice 3's
  scan output to the top's ``scan_out[16]``. In shift, the APB register ``hold_write`` reaches the
  enables of the configuration block's clock gates 299.7 ps before their clock; every gate's SE is
  ``scan_en``, so in shift the enable decides nothing, and since ``2321440`` the shift constraints
  do not check hold from the APB clock into clock-gate enables.
- constrained: the shift constraints cut hold from the APB clock into every scan flop's D pin
  (``d22b2fc``), which left 47 APB inputs timed for setup alone; since ``c28966b`` the cut covers
  only the core clock's flops.
- clocks: one shadow entry's register 50.5 ps after the tree's mean against 47.15 ps, and clock
  slew up to 146.8 ps at TT on 43 pins against 60.
- ir: the VSS drop's worst point is a tree buffer in the channel between slices 1 and 2; the
  channels' rails were not examined.
- mutants: as in signoff-top-2 (runs/mutants.rst).

The mended shift constraints (``2321440``, ``c28966b``) on the same database:
``signoff run signoff/cre_top.toml --only slack,constrained,exceptions --out ... -j 10`` at
``eb4d3ad``, 3,465 s on a loaded machine:

::

    OPEN  slack        37 of 45 items passed
            fail hold/shift/SS: -0.022765 ns, sched_req_collective[6] to
            u_scheduler.u_request.g_port[0].collective[6]$_DFF_P_/D (the clock-gate enables no longer)
    PASS  constrained  19 of 19 items passed, 3465 s
    PASS  exceptions   3 of 3 items passed, 3465 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at flow/sdc/cre_top.shift.sdc:76
    SIGNOFF PARTIAL cre_top (not signed off): 2 passed; open: slack

The row ``cre_top:constrained`` is removed. The note names the hold cut from ``apb_clk`` into the
clock gates' enables, whose gates the core clock drives; its argument (every gate's SE is
``scan_en``, and the scan shift simulation of every chain fails if a gate stops a flop's clock)
stands in the constraints' comment, and no assertion of the bench checks it.

Causes read on signoff-top-3's layout (after the run)
------------------------------------------------------

The figures below come from own OpenROAD sessions on signoff-top-3's layout
(``build/signoff/cre_top/layout/final.odb``) and its SS, TT and FF parasitics; they are
diagnostics, not sign-off figures.

VSS drop. The grid's geometry is the same for both nets (strap, via and cut counts per layer
within 3%), yet signoff-top-3 read VSS 12.3% against VDD 1.6%. Two causes:

- The feed points. The rows of ``power.sources`` were centred on the die at y = 9.04 + 40k um,
  which put each VDD point on a VDD M8 strap (7.28 to 8.88 um) and each VSS point 2.2 um off the
  nearest VSS M8 strap (5.28 to 6.88 um). In signoff-top-3's current file the VSS current ran
  along the whole M9 straps (2.2 to 2.8 mA along most of the VSS strap at x 246 um, in place of currents that change
  direction at each feed point). An
  own drop analysis (``analyze_power_grid`` at TT, activity 0.1, the same 88 points a net) read
  VDD 1.76%, VSS 14.5% with the old points, and VSS 11.0% worst, 4.4 mV average (VDD 4.2 mV)
  with the VSS points on the VSS M8-M9 crossings. ``power_sources.tcl`` now puts each row on the
  net's own M8 strap (``353b6b1``).
- The rail on the halo's edge. The floorplan cuts the rows one macro halo (2.16 um) from each
  macro and pdngen cuts the core grid's straps one halo from it too, so the rail at the top of
  the south strip (y 49.68 um, the row under the slices) and the rail at the bottom of the north
  strip met no M5 strap; they were fed along M1 and M2 from the channels between the slices, and
  the drop peaked midway between channels (86.2 mV at x 242 um). With the grid built again at a
  halo of 1.89 um (seven rows) on the same layout, the own analysis read VSS 1.77% (1.70% at a
  halo of 1.08 um). The ECO stage now builds the grid again with that halo (``eco_grid_halo``).

Reference register of the port budgets. The constraints count port budgets from the mean clock
arrival, measured as the constraints are read. The flow's ECO stage and final report read the
constraints before the parasitics, so they took a reference register 12 ps later
(``u_scheduler.u_tenant.deficit_flat[120]``, early arrival 673.8 ps at SS) than sign-off, which
reads the parasitics first (``u_merge.g_buffer[3].u_buffer.capture_data[89]``, 661.7 ps): the
final report read the request inputs' hold at -10.7 ps where sign-off read -22.8 ps. With the
parasitics read first, the own session took sign-off's register and read -22.8 ps. The ECO stage
and the final report now read the parasitics, the constraints, and the parasitics once more
(the timer keeps each net's reduced model from the constraints' own timing, which a later
set_load does not reach).

The request inputs' hold window. The scheduler's request pins stand on the south edge at x 84,
186, 215 and 320 um, one group a port, and their port registers in the request stage at x 170
to 290 um: port 0's inputs cross 112 um behind chains of hold buffers. With 5% derates on a
tree of about 700 ps, the window between the inputs' setup at SS and their hold at FF is narrow;
taking out the first buffer under each request port's clock gate (an own session, four buffers)
moved those registers 16 to 41 ps earlier and read hold at SS +13.7 ps at port 0, but setup at
SS -30.6 ps (``u_scheduler.port_tenant[13]``) and -23.0 ps (port 2's ``collective[3]``). That
change is not in the flow; port registers beside their pins would take the crossing out of the
inputs' budget.

Shadow entries. Each of the scheduler shadow's 256 entries is four registers under a clock gate
with two levels of BUFx4 under it; the four registers lie up to 66 um apart and the two buffers'
cells took 117 ps at SS (entry 61: gate output at 1576.4 ps, register at 1725.7 ps, period
included), which
made them the tree's latest registers (896 ps against the mean 712). With those 768 buffers
sized to BUFx12f in an own session, the latest register read 842 ps and entry 27's
``format_q`` 32 ps after the mean, worst setup and hold unchanged. In the ECO stage that sizing
kept the incremental global route from finishing (eco-stage-5-top, runs/top-route.rst), and it is
not in the flow's settings; the tree stage is the place for it.

Clock slew at TT. 33 of the 43 register clock pins over 60 ps hang on four leaves of the north
strip's register tree (``clkbuf_4_{0,1,4,5}_0_strip_north_trunk_4_regs``, BUFx12f) that stand 80
to 106 um from their registers, which the placement put in the channel between slices 0 and 1
(u_merge's buffers 0 and 1, up to 146.8 ps). The next leaves stand 36 um or less from their
loads' centre. The ECO stage now moves a leaf farther than 50 um to that centre
(``eco_clock_leaf_distance``). The other ten pins (64 to 66 ps) hang on the configuration
block's field-clock leaves, whose loads spread 78 to 84 um.

Sign-off of the third pass (signoff-top-4)
------------------------------------------

signoff-top-4: ``signoff run signoff/cre_top.toml -j 13 --record`` at ``df0476a`` on
eco-stage-6-top's final database and GDS (runs/top-route.rst: route-8-top's database through the
ECO stage of ``4103c0f``), both modes, every corner, with the feed points on each net's M8-M9
crossings (``353b6b1``). The checks, in the order they ended:

::

    PASS  lock, size, structure, design, bench, grid, placement, equiv, coverage, crossings,
          gatesim (20 of 20), rtl, lvs, power, macros, parasitics, corners, drc, exceptions,
          constrained, sdc
    OPEN  mutants      24 of 30 caught (80%, 85% needed), as in signoff-top-3
    FAIL  ir           2 of 3 items passed: nothing fails under the pending row cre_top:ir,
                       which is to be removed
    OPEN  electrical   slew at SS: 46 pins over, worst _099047_/Y 377.5 ps (at most 320);
                       TT and FF: 18 pins over, worst _136834_/A2 359.3 and 360.4 ps
    OPEN  slack        setup/func/SS -5.3 ps (contrib_data[177] to
                       g_link[1].u_ingress.port_data[49]), output_setup/func/SS -9.1 ps
                       (sched_gnt_handle[48]), hold -16.7 ps SS, -18.5 ps TT, -27.2 ps FF in both
                       modes (sched_req_collective[20] and [21] into port 2's registers)
    OPEN  clocks       port_skew/func/SS/core_clk 50.5 ps (at most 47.15), 2 of 1,443 port
                       registers (u_scheduler.u_request.u_shadow.g_entry[27].format_q);
                       clock slew at TT 74.8 ps (at most 60) on 8 of 20,824 pins
                       (u_merge.g_buffer[1].u_buffer.write_pointer[0])
    PASS  routing      6 of 6 items passed (no opens, shorts or rule violations; 992,946 um of
                       signal wire, 1,236,400 vias)
    PASS  levels, goals
    SIGNOFF FAIL cre_top (not signed off): 24 passed; failed: ir; open: mutants, slack,
                 clocks, electrical (5,606 s)

IR passes at both nets: VDD 1.62% (11.3 mV) and VSS 1.66% (11.6 mV), both at u_slice2, against
2% (signoff-top-3: VSS 12.3%); the check fails only on its pending row, which is removed. Power
with the sustained workload: 137.23 mW. The slew misses that remain are on nets that the ECO's
route of every net lengthened after its repair: the worst at SS is an INVx2 that drives the 180
um net ``in_data[180]`` along the south strip's top edge, the worst at TT and FF a 20-pin net in
the request stage. Of the eight clock pins over 60 ps at TT (up to 74.8 ps, against 146.8 ps on
43 pins in signoff-top-3) the worst is ``u_merge.g_buffer[1].u_buffer.write_pointer[0]``; the
eight were not traced to their leaves. The pending rows are rewritten with these
figures, and ``cre_top:ir`` is removed.


Sign-off with no layout of the current top (signoff-top-5)
----------------------------------------------------------

``signoff run signoff/cre_top.toml -j 3`` at ``c605bbe`` (the step of ``make signoff``, no
``--record``), after the top's flow had stopped at its global route (grt-23-top), so that
``build/cre_top/6_final.odb`` and the GDS do not exist; 29 minutes:

::

    PASS  lock, size, design, bench (16 of 16), coverage
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught [open: cre_top:mutants:all]
    ERROR gatesim      12 of 13 items passed; final/build: there is no file build/cre_top/6_final.odb
    ERROR equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
          drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, exceptions, constrained,
          levels (22 checks): there is no file build/cre_top/6_final.odb
    ERROR goals        2 of 3 items passed; this run measured no figure die_area_um2
    ERROR record       runs/signoff.csv has no row for cre_top: run once with --record
    SIGNOFF FAIL cre_top (not signed off): 5 passed

A first start of the same run was stopped after two minutes: the pending rows of eco-stage-6-top
(electrical, slack, clocks) marked the missing-file errors of those checks open, and were taken
out of ``signoff/pending`` before this run, as were the top's figures of ``runs/signoff.csv``.

signoff-top-slack-1: ``signoff run signoff/cre_top.toml --only slack -j 8`` at ``519c9fa`` on
eco-stage-7-top's final database (726 s): FAIL, 38 of 45 items passed. Setup in func at SS
-125.75 ps (pool 2's queue ``read_pointer[1]`` to ``settled_slot[6]``, 35 of 50,298 endpoints,
778.8 ps in all); hold -125.04 ps at SS, -110.88 ps at TT and -101.23 ps at FF from
``sched_req_valid[2]`` to ``u_scheduler.u_request.port_valid[2]`` (62, 62 and 79 endpoints), in
both modes. These equal the flow's final report to 0.1 ps. No other check was run, and the
record was not written.
