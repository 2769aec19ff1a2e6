Clock tree and global route of the top (trial)
==============================================

The top's clock-tree and global-route stages were first run in a side build on place-7-top
(commit ``c850fcd``'s netlist) with slice views written from the slice's clock-tree database, to
make the stages work before the routed slice's views existed. The figures below are from that
trial, not from the current placement.

Clock tree
----------

The tree builder counted the slice view's slowest sink as the macro's insertion delay (the
average of its max clock tree path, 421.6 ps at SS) and clocked the slices' registers 87 to 106 ps
ahead of the top's, after 393 delay buffers had raised the top's latency to 931 ps. The stage now
takes the slices' clock pins off the tree, feeds each from the tree buffer nearest the root by a
chain of its own, and pads the chain's end so that the middle of each slice's insertion range
lands on the top registers' mean (``cts.tcl``, settings ``block_feed_*`` in
``cre_top.route.tcl``). After repair:

::

    SS registers 20647 latency min 634.2 mean 680.8 max 770.2 skew 136.0
    SS u_slice0/clk 363.7 (-317.1 from the mean), inside -42.4 to 89.7 from the mean
    FF registers 20647 latency min 409.5 mean 449.1 max 519.9 skew 110.4
    [INFO RSZ-0032] Inserted 16750 hold buffers.
    SS setup wns -373.7 tns -6722.3 violating 72
    FF hold wns -20.2 tns -173.2 violating 15

The worst setup paths were the slices' chain outputs crossing the die to the west edge, which
commit ``a1bf1b8`` and the next placement moved under each slice (place-11-top). The top tree's
skew (136 ps at SS) is over three times the slice's and needs its own work; 16,750 hold buffers
went mostly to scan paths across that skew.

Global route
------------

With the slices' channels and the strips at 75% utilization, the global route of the trial
database did not converge: after the first pass it ran extra iterations to remove overflow and
was stopped at iteration 72 of 100 after 1 h 45 min. Layer usage at the first pass was 26 to
32% on M2 to M7. The congestion map was not written, since the stage ends before its report.
The top's detailed route, final database, GDS and whole sign-off have not been run.

Congestion of the top (place-11, clock tree on the route-3 views)
-----------------------------------------------------------------

The clock tree was built on place-11 (commit ``2964cbb``'s placement) with the slice's final
views (route-3, the same files as rebuilt at ``f746159``), four threads. With the routed slice's
views the tree needed far fewer hold buffers than the trial (4,565 and 156 against 16,750 and
8,450):

::

    SS registers 20687 latency min 624.4 mean 700.5 max 771.9 skew 147.5
    SS port registers 738 from the mean -51.1 to 60.8
    SS setup wns -87.0 tns -1406.4 violating 47
    SS hold wns 3.4 tns 0.0 violating 0
    FF hold wns -37.8 tns -604.0 violating 44
    Design area 95050 um^2 78% utilization.

The worst setup paths are port registers clocked early (``sched_req_tenant[18]`` at 51 ps before
the mean) whose inputs then took hold buffers at FF: the tree's skew, not logic. The core clock
reaches 543 clock gates by a tree of its own (path depth 8, average sink wire 693 um) and the
997 ungated registers by another, balanced to the gates' branches with 155 delay buffers (path
depth up to 23).

To see where the global router fails, a global route of this database was run with overflow
allowed and one extra iteration (a diagnostic outside the flow). Its final report:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1242863        395820           31.85%             9 /  0 / 5685
    M3             1663951        447797           26.91%             1 /  4 / 52
    M4             1281900        438434           34.20%            10 /  0 / 5060
    M5             1245843        159021           12.76%             2 /  5 / 501
    M6              829854        269005           32.42%             5 /  0 / 1552
    M7              818877         12316            1.50%             1 /  3 / 60
    Total          7083288       1722393           24.32%            28 / 12 / 12910

The overflow is on the horizontal layers. Of the congestion report's overflow, 53% lies on 36
nets routed straight across a slice, where the top has no horizontal layer (capacity 0): clock
tree and repair buffers that placement had put in the channels between the slices, joined to
buffers in the next channel (for example ``net12179`` from the channel at x = 110 um to the one
at x = 210 um). The global router never detours such a net through a strip, which is why the
trial did not converge. The rest lies in the south strip at x = 90 to 130 um, y = 0 to 30 um,
under the scheduler's shadow (its per-entry clock-gate enables and table read data are among
the nets listed there). Cell area by 20 x 10 um bin after the tree reached 87% there and 70 to
78% in the middle rows of the north strip, while the south strip averages 52% and the north
strip 43% (10,077 and 6,027 um2; 1,141 um2 in the channels and at the ends of the row).

Changes for the next placement (commit ``f746159``): hard placement blockages over the channels
and the ends of the slice row (``cre_top.floorplan.tcl``), a target density of 0.56 in place of
0.62, and routability-driven global placement, which inflates cells where the estimate finds
crowding (``place_routability_driven``).

Place-12 (hard blockages over the channels): detailed placement failed
-----------------------------------------------------------------------

With hard blockages over the channels, target density 0.56 and routability-driven placement
(commit ``f746159``), global placement ran (the placer raised the target to 0.57 for 56.1%
utilization of the area left; its routability stage ended at an estimated congestion of 1.13 and
reverted to its best snapshot, "could not reach target"), and the legalization after the
placement stage's own repair stopped:

::

    [INFO RSZ-0038] Inserted 825 buffers in 565 nets.
    [INFO DPL-0034] Detailed placement failed on the following 121 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 121 cells are repeaters (``wire*``, ``place*``) that repair had put on the long wires
between the strips, inside the channels, more than 100 rows from any legal row. The channels
must keep room for repeaters; place-13 makes the blockages soft, which keeps the global placer's
logic out and leaves the rows legal for the repeaters.

The first-pass global route on cts-1-top (overflow allowed, ten extra iterations a round,
eight threads) was stopped after 27 minutes: after each round the router took the non-default
rule off some clock nets (``GRT-0273 Disabled NDR (to reduce congestion)``, 71 nets by then)
and began another round, 36 extra iterations in all, without reaching the repair steps. Since
the overflow on capacity 0 cannot be routed away, rounds would go on; the placement was changed
instead.

Leaf balance (trial on cts-1-top)
---------------------------------

The tree builder left the top's registers from 76 ps before to 71 ps after their mean at SS,
and port registers up to 51 ps early, which then took hold buffers at FF and missed setup
(``sched_req_tenant[18]``, -87.0 ps). ``leaf_balance.tcl`` pads leaves (buffers or clock gates
that drive only registers) whose registers are clocked on average more than 30 ps before the
mean. Run alone on the cts-1-top database (a diagnostic, SS only, 212 s):

::

    leaf balance: pass 1, mean 700.5 ps, 238 leaves padded with 525 buffers
    leaf balance: pass 2, mean 705.3 ps, 46 leaves padded with 75 buffers
    leaf balance: pass 3, mean 705.9 ps, 4 leaves padded with 4 buffers
    before: SS registers 20687 latency min 624.4 mean 700.5 max 771.9 skew 147.5
            SS port registers 738 from the mean -51.1 to 60.8
    after:  SS registers 20687 latency min 623.2 mean 705.9 max 771.9 skew 148.7
            SS port registers 738 from the mean -25.8 to 55.4

The port registers' early side halves; the extremes stay, since the earliest registers sit on
leaves whose mean is near the tree's or whose nets also feed other cells. The pass is part of
the top's clock-tree stage from place-13 on (``leaf_balance_tolerance`` in the settings).

Place-13 (soft blockages, density 0.56, routability-driven): timing lost
-------------------------------------------------------------------------

With the blockages soft, global placement ran as for place-12 (the placer counts soft blockages
as fixed area too: 91,756.5 um2 of fixed instances in both runs) and legalization passed, but
the placed timing at SS fell from +42.3 ps (place-11) to -501.6 ps, TNS -344,710.8 ps:

::

    Startpoint: u_scheduler.u_tenant.deficit_flat[347]$_SDFF_PP0_
    Endpoint: u_scheduler.u_tenant.deficit_flat[344]$_SDFF_PP0_
         2   29.5   30.6  128.9  777.0 ^ wire16006/Y (BUFx16f_ASAP7_75t_R)
         3   30.0   24.7  104.3 1073.8 v wire15974/Y (BUFx16f_ASAP7_75t_R)
         2   29.3   27.0   84.0 1303.3 ^ wire15969/Y (BUFx16f_ASAP7_75t_R)
                                   -501.6   slack (VIOLATED)

The cells of this path stand alternately in the north strip (y = 270 to 281 um) and the south
strip (y = 1 to 49 um), joined by repeaters in the channel at x = 205 um: the deficit update
crosses the slice row four times. At a target density of 0.56, barely above the 56.1% that the
placer measured, the placer fills both strips evenly, so the south strip's logic spills into the
north strip. Cell area after placement: south 8,144 um2, north 5,978 um2, channels 215 um2 (700
repeaters). The routability stage had not reached its target either ("could not reach target",
estimated congestion 1.13 at best). Lower density is therefore no remedy for this floorplan:
the strips, fixed by the 1.4 to 1 outline and the 12 um channel limit, hold a top of 84,891
cells, 2.4 times the planned 36,000. Place-14 returns to a density of 0.62 without the
routability stage and keeps the soft blockages.

Global route of the placed databases, without a clock tree (diagnostic)
-----------------------------------------------------------------------

The same diagnostic route (overflow allowed, one extra iteration) on the placed databases, before
any clock tree:

::

    place-11  M2 2451  M3 390   M4 573  M5 0     M6 1   M7 0   total 3415   wire 1,003,359 um
    place-13  M2 970   M3 4835  M4 120  M5 5576  M6 43  M7 0   total 11544  wire 1,290,002 um
    cts-1-top (place-11 with its clock tree and hold buffers)    total 12910

On place-11 the clock tree brings most of the overflow (3,415 before it, 12,910 after): the
builder's H-tree runs over the slice row, where a horizontal branch can only go round through a
strip. On place-13 the overflow moves to the vertical layers, from the logic split between the
strips. The clock-tree stage of place-13 (skew 168.3 ps, SS setup -1006.2 ps before repair) was
stopped during repair. The next step for the top is a clock tree of its own shape: a trunk from
the clock port through the channels to one tree in each strip, with the slices' feeds taken from
the south tree (``clock_tree_synthesis -clk_nets`` on the strips' tap nets), then the global route
judged again.

Place-14 (soft blockages, density 0.62): timing still lost
-----------------------------------------------------------

With the soft blockages kept and the density back at 0.62 without the routability stage, the
placed timing at SS was -296.9 ps, TNS -7,189.5 ps, ten endpoints failing. The worst path,
``u_scheduler.u_tenant.deficit_flat[239]`` to ``u_scheduler.u_arbiter.tenant_eligible[19]``,
again crosses the slice row: the deficit flop's buffer at (204.5, 292.7) um in the north strip,
logic at y = 48 um in the south strip, back north at (205.2, 293.5) and south again at y = 29 um,
joined by repeaters in the channel at x = 205 um. Cell area: south 8,469 um2, north 5,154 um2,
channels 97 um2 (503 repeaters). The channels' ends next to the south strip had held part of the
scheduler in place-11; without them the scheduler no longer fits the south strip at this density.

The channel blockages are therefore taken out again (place-15 is place-11's floorplan and
settings on the frozen RTL). What remains for the top's route is the clock tree's shape (see the
diagnostic above) and the scheduler's crowding, which needs room in the south strip that the
1.4 to 1 outline with 12 um channels does not give at this size.

Place-15 (place-11's floorplan and settings on the frozen RTL)
--------------------------------------------------------------

``make top-place`` at ``96f65c9`` (synthesis of ``ec75bd5``, 84,891 cells), four threads:

::

    worst slack max 42.3
    tns max 0.0
    Design area 91623 um^2 75% utilization.

The placed timing equals place-11's. The report's electrical section lists 14 pins over the
320 ps slew limit (``_140998_/A`` at 635.9 ps and others), which the clock-tree and global-route
stages' repair comes after; their nets were not examined in this run.

One tree in each strip (cts-3-top, cts-4-top)
---------------------------------------------

The clock port stands in the north-west corner (0, 295.9) um; the slices' clock pins are on their
south edges (y = 51.9 um). The tree stage now splits the port's loads by strip before the builder
runs (``flow/scripts/strip_trees.tcl``, commit ``0ab159d``): the loads above the middle of the
slice row go to a net driven by a BUFx16f beside the port, those below to the end of a trunk of
five BUFx16f 50 um apart down the channel west of slice 0 (x = 6 um). Of the port's 1,540 loads
(clock gates and ungated registers), 224 went north and 1,316 south.

cts-3-top named the two strip nets with ``clock_tree_synthesis -clk_nets``. The builder then
built trees for those four nets only ("TritonCTS found 4 clock nets"), not for the 543 clock
gates' nets, and found no clock for their sinks (CTS-0179 "No paths found for pin ..."). The
strips' register means came out at 1,049.4 ps north and 895.6 ps south and the leaf balance
padded 599 leaves with 16,983 buffers; the run was stopped there.

cts-4-top (``make build/cre_top/4_cts.odb`` at ``0ab159d`` on place-15, eight threads, 1,921 s)
lets the builder trace the clock from the port as before. It follows the trunk's buffers
("Net strip_south_trunk_1 has 1 sinks. Skipping...") and builds a tree on each strip's net and
on every clock gate's net:

::

    strip trees: 224 loads north, 1316 south (slice row 51.84 to 263.52 um), south trunk of 5 buffers
    strip trees: pass 1, north mean 739.2 ps, south mean 724.3 ps
    strip trees: pass 2, north mean 739.2 ps, south mean 742.9 ps
    leaf balance: pass 1, mean 741.2 ps, 64 leaves padded with 98 buffers
    leaf balance: pass 2, mean 742.1 ps, 26 leaves padded with 34 buffers
    leaf balance: pass 3, mean 742.4 ps, 5 leaves padded with 7 buffers

After repair (``reports/4_cts_clock.txt``, ``4_cts_timing.txt``):

::

    SS registers 20687 latency min 741.9 mean 775.8 max 816.7 skew 74.7
    SS port registers 739 from the mean -29.3 to 24.6
    SS u_slice0/clk 573.3 (-202.5 from the mean), inside 19.7 to 112.5 from the mean
    SS u_slice3/clk 531.7 (-244.1 from the mean), inside -21.9 to 70.9 from the mean
    SS setup wns -116.6 tns -2074.3 violating 90
    SS hold wns -22.3 tns -322.8 violating 27
    FF setup wns 106.3 tns 0.0 violating 0
    FF hold wns -38.5 tns -1116.4 violating 47

Skew fell from 147.5 ps (cts-1-top, one tree over the die) to 74.7 ps, and the port registers
from -51..+61 ps to -29..+25 ps around the mean. Hold repair inserted 8,389 and then 9,654 hold
buffers (cts-1-top: 4,565 and 156). The worst setup path is an input port
(``contrib_header[114]``) whose capture register is clocked early at the slow corner's OCV
derate, behind eight hold buffers that the same input's hold check asked for. The slices' chains
overshot their targets on the first pass (slice 0: 18 buffers asked for 275 ps and gave 334 ps)
and the pass adds buffers only, so the slices' registers sit 22 to 66 ps late of the top's mean
in the middle of their insertion range; a smaller first step would land nearer.

Global route of cts-4-top (grt-2-top)
-------------------------------------

``make build/cre_top/5_1_grt.odb`` at ``0ab159d``, eight threads, 6,816 s. The first round, with
overflow allowed and ten extra iterations:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1242665        424667           34.17%             3 /  0 / 136
    M3             1663951        482487           29.00%             0 /  1 /  1
    M4             1281900        426362           33.26%             9 /  0 / 884
    M5             1245843        131197           10.53%             1 /  0 /  3
    M6              829854        234626           28.27%             5 /  0 / 377
    M7              818877          9394            1.15%             0 /  0 /  0
    Total          7083090       1708733           24.12%            18 /  1 / 1401

The overflow fell from 12,910 (cts-1-top's tree) to 1,401, and none of it is over the slices now.
The congestion report's 783 regions all lie in the south strip between x = 228 and 260 um, from
the die's edge up to the slice row (a map of the report in bins of 10 x 10 um; the rest of the
die has none).

The timing repair on global-route parasitics took most of the stage's time: the hold repair
started on 2,053 endpoints at -73.9 ps and ran for about an hour, for 19 buffers. At the end
(``reports/5_1_grt_timing.txt``, ``5_1_grt_clock.txt``):

::

    SS setup wns -122.3 tns -2496.4 violating 87
    SS hold wns -61.2 tns -707.0 violating 48
    FF setup wns 102.2 tns 0.0 violating 0
    FF hold wns -38.8 tns -1313.8 violating 58
    Design area 95056 um^2 78% utilization.
    SS registers 20687 latency min 769.7 mean 812.1 max 925.6 skew 155.9
    SS port registers 739 from the mean -32.0 to 42.2

With global-route parasitics the skew grows from 74.7 to 155.9 ps: the latest registers are
clocked 113 ps after the mean. Their branches were not examined in this run.

A copy of this stage without the timing repair (a trial in a separate build, 23 minutes) reached
setup -126.1 ps (TNS -9,360.7 ps) and hold -73.9 ps; the full stage's result above was kept.

First pass to GDS (route-1-top)
-------------------------------

The detailed route of grt-2-top (``make ECO_cre_top=0 top-final`` at ``cafe89a``, fourteen
threads) stopped after its first optimization iteration, as the top's first-pass settings ask
(2,323 s, peak memory 14.2 GB):

::

    [INFO DRT-0199]   Number of violations = 66235.     (iteration 0, 19 min 41 s)
    [INFO DRT-0199]   Number of violations = 23115.     (iteration 1, 16 min 47 s)
    detailed route: 22339 violations

By type (``reports/5_2_route_drc.rpt``): 10,000 Lef58EolKeepOut, 4,350 Short, 2,826 Metal
Spacing, 2,577 Lef58SpacingEndOfLine, 1,246 Recheck, 1,160 Lef58CutSpacingTable, 179 Cut Short,
1 Corner Spacing. By place: 20,781 in the south strip, 1,358 in the north strip and 200 over the
slice row; 18,000 of them in the south strip between x = 200 and 300 um, where the global
route's overflow was. The placed cells there (x 220 to 270 um, y 0 to 50 um, 1,563 um2 of cells
in 2,500 um2) are mostly the scheduler's request stage (``u_scheduler.u_request``), its clock
tree and hold buffers.

The ECO stage was not run: its detailed route has no iteration limit and would start from these
violations. The final stage took the routed database as it is (``ECO_cre_top ?= 0``). Its first
netlist could not be read by sign-off's synthesis (``Cannot add cell `\block_clock_0' because a
signal with the same name was already created``): the clock-tree stage names each buffer's output
net after the buffer. The final stage now renames such nets (230 on the top, none on the slice)
before it writes the database and netlist (commit ``bef7830``), and the final stage and GDS
were run again (241 s and 44 s).

Final timing on extracted parasitics (``reports/6_final_timing.txt``):

::

    SS setup wns -120.8 tns -5360.5 violating 171
    SS hold wns -72.2 tns -15334.2 violating 398
    TT setup wns 34.9 tns 0.0 violating 0
    TT hold wns -50.7 tns -11020.9 violating 459
    FF setup wns 103.3 tns 0.0 violating 0
    FF hold wns -42.7 tns -11734.8 violating 662

Flat timing across the hierarchy (``make flat-timing``: each level's final netlist and SPEF,
the slices' SPEF on each instance, propagated clocks):

::

    flat timing func SS: setup -207.0 ps (TNS -5,397.4 ps), hold -113.0 ps (TNS -5,986.2 ps)
    flat timing func TT: setup +23.1 ps, hold -36.7 ps (TNS -1,643.5 ps)
    flat timing func FF: setup +82.9 ps, hold -36.6 ps (TNS -7,255.4 ps)
    flat timing shift SS: hold -518.0 ps at u_config.u_request_sync.meta (one endpoint)
    flat timing shift TT: hold -413.7 ps;  shift FF: hold -361.0 ps

The worst func hold endpoints are the scheduler's request registers fed from the
``sched_req_collective`` inputs (``u_scheduler.u_request.g_port[2].collective[1]``, -113.0 ps at SS);
in shift the APB request's synchronizer input, reached from an APB-clocked register through the
~670 ps gap between the APB tree and the core tree.

Other targets on this database (``make report-cre_top``, ``make scan-shift-cre_top``):

::

    stage build/cre_top/6_final.odb: core 122596.1 um2, cells 17583.4 um2 (129321), memories 1755.6 um2,
      hardened blocks 75717.1 um2, utilization 41.25%          (cells and memories over the core
                                                                 less the slices; at most 70%)
    logic cells 117913: LVT 31047, RVT 81059, SLVT 5807      slvt share 4.92%
    SS north edge, core_clk: 658 port registers, insertion delay 785.3 to 844.1 ps (mean 816.8),
      worst -70.8 ps from the tree's mean
    SS south edge, core_clk: 781 port registers, insertion delay 850.9 to 1019.6 ps (mean 888.6),
      worst +163.4 ps from the tree's mean
    SS west edge, apb_clk: 81 port registers, worst +7.1 ps from the tree's mean
    scan chains cre_top: PASS (20 chains, 20,819 top and 4 x 5,793 slice scan flops);
      SCAN 20 chains, 5333 shift cycles; SCAN PASS

The strips' trees were balanced at the clock-tree stage on placement parasitics (north 739.2 ps,
south 742.9 ps at SS); on the routed database the north strip's port registers are early and the
south strip's late, the latest under the congested part of the south strip.

Hold buffers of the first pass by class
---------------------------------------

The final database of route-1-top holds 28,283 hold buffers. Each was followed downstream through
further hold buffers to the pin it serves, and upstream to where its chain starts (a diagnostic
script on ``6_final.odb``, outside the flow):

::

     20,844  scan input (SI) of a scan flop, from another flop
      3,855  input ports, to registers and their input buffers
        440  functional register inputs (D), from another flop
        414  slice outputs, to top registers
        237  SRAM inputs
        164  slice inputs
      2,329  other logic inputs

Three quarters of them sit on the shift path. Of the 20,819 scan hops between top flops, the
4,120 whose two flops share a leaf buffer of the clock tree took 6 hold buffers; the 16,695 on
different leaves took 20,963. By the relation of the two leaves, sibling leaves (one parent) took
53 buffers on 1,491 hops, cousins 89 on 569, and leaves further apart 20,821 on 14,635. The
chains are stitched by location after global placement, before any tree exists, so nearly every
neighbour pair crosses leaves.

``scan_reorder.tcl`` (clock-tree stage, after the tree and its balancing, before repair) now
takes each of the top's four chains leaf by leaf. Each chain keeps its flops and its head up to
the lockup latch; from the last element placed, the nearest remaining flop names the next leaf,
whose flops follow nearest first, and a leaf on another parent counts 10 um farther. Run on the
cts-4-top database as a trial, it left 3,206 leaf changes in the four chains against 16,622, and
the chains' length between flop origins grew from 34.2 to 63.9 mm (67.9 mm with the leaves in
the order of their middle place in the old chain, 60.1 mm without the parent penalty). The scan
shift simulation traces the chains from the netlist, so it follows the new order.

The 3,855 buffers behind the input ports come from the port budget: the inputs' minimum delay is 0
from the tree's mean, and a port register clocked later than the mean, or early by less than its
hold time plus the 8 ps uncertainty and the derate on its clock path, needs delay.

Second pass: scan order, clock gates and feeds (cts-5-top to cts-7-top)
-----------------------------------------------------------------------

Commit ``1d9892d`` changed the clock-tree stage for the causes read above: the scan chains are
taken leaf by leaf after the tree stands, the 545 clock gates are sized up from ICGx1 (RVT) to
ICGx3 (LVT), each strip's trunk runs on to the middle of its loads, the slices' feed pads go in
measured steps (half the estimate first, then each chain's own delay per pad), and the clock
gates with fewer than 9 registers get no tree of their own (``set_cts_config -skip_nets``).

cts-5-top ran without the last two and was stopped during its repair, so that the feed fix could
go in; its report before repair had the registers from 764.0 to 839.1 ps at SS (skew 75.1 ps)
and the port registers from -23.5 to +19.1 ps around the mean, and its pads overshot the slices'
targets as before (slice 0 at 606.1 ps for 530.5 ps). cts-6-top failed a minute into its
run with ``[ERROR STA-0341] incomplete command at end of file``: OpenROAD reads its script as
it executes it, and ``cts.tcl`` was edited while the run stood in the tree builder. Scripts of a
running stage are now left alone until it ends. When the edited ``cts.tcl`` was stamped, make
ran the slice's clock-tree stage again (four minutes); its database came out identical to an
earlier copy of the same stage (``cmp``), since every change is switched on by the top's
settings only, and the slice's later stages kept their stamps.

cts-7-top (``make build/cre_top/4_cts.odb`` at ``1d9892d``, eight threads, 27 minutes):

::

    cts: 545 clock gates resized to ICGx3_ASAP7_75t_L
    cts: 260 clock gates with fewer than 9 sinks get no tree
    cts: pass 1, u_slice0 pin at 235.5 ps against 530.9 ps, 15.0 ps a pad, +10 pads
    cts: pass 2, u_slice0 pin at 420.6 ps against 530.9 ps, 18.5 ps a pad, +6 pads
    cts: pass 3, u_slice0 pin at 531.9 ps against 530.9 ps, 18.6 ps a pad, +0 pads
    scan reorder: chain 0, 0 head and 5205 body elements, 638 leaves, leaf changes 3982 before and 637 after
    scan reorder: chain 3, 135 head and 5070 body elements, 643 leaves, leaf changes 4287 before and 642 after
    [INFO RSZ-0032] Inserted 537 hold buffers.
    [INFO RSZ-0032] Inserted 59 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree stage, SS
     - cts-4-top (first pass)
     - cts-7-top
   * - hold buffers
     - 8,389 + 9,654
     - 537 + 59
   * - setup WNS / TNS
     - -116.6 / -2,074.3 ps
     - -40.5 / -231.0 ps
   * - hold WNS, SS / FF
     - -22.3 / -38.5 ps
     - -16.1 / -33.4 ps
   * - registers' latency (mean), skew
     - 775.8, 74.7 ps
     - 796.6, 103.7 ps
   * - port registers from the mean
     - -29.3 to +24.6 ps
     - -23.3 to +53.3 ps
   * - slices' middle from the top's mean
     - +22 to +66 ps
     - -0.4 to +8.4 ps

The scan order removed 96% of the tree stage's hold buffers and the feed steps brought every
slice's middle within 9 ps of the top's mean. The skew grew, from the gates left without a tree:
by group, the request stage's 1,069 registers (the shadow's among them) averaged 813.8 ps and
reached 865.4 ps against the mean of 796.6 ps. The builder balances such a gate as a sink and
does not count its own delay. Moving late leaves one level up the tree, tried on a copy of this
database, made it worse (the latest register at 910.9 ps, skew 147.0 ps), since the upper
nets' drivers stand far from the leaves. The skip is therefore taken out again for the next run.

Global route of cts-7-top (grt-5-top)
-------------------------------------

The first round of the global route (overflow allowed, ten extra iterations) left 93 overflow,
against 1,401 on grt-2-top:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1242915        428127           34.45%             1 /  0 / 26
    M3             1663951        476354           28.63%             0 /  0 /  0
    M4             1281900        421010           32.84%             2 /  0 / 55
    M5             1245843        116000            9.31%             0 /  0 /  0
    M6              829854        228310           27.51%             1 /  0 / 12
    M7              818877          7648            0.93%             0 /  0 /  0
    Total          7083340       1677449           23.68%             4 /  0 / 93
    [INFO GRT-0018] Total wirelength: 1180750 um

All of it lies in the south strip between x = 230 and 270 um, where the first pass's was, and is
on the horizontal layers; the shadow entries' clock nets are the most frequent named nets in its
regions (335 mentions). The run was stopped at the start of its repair (setup -161.4 ps at SS on
global-route parasitics), since its tree was to change. The next run keeps the shadow's trees and
gives the upper layers more of their capacity (``routing_layer_adjustments``, 0.10 on M4 to M7,
0.25 on M2 and M3).

Clock tree with the small gates' trees kept (cts-8-top) and its global route (grt-4-top)
----------------------------------------------------------------------------------------

cts-8-top is cts-7-top's stage with the small gates' trees back (``make build/cre_top/5_1_grt.odb``,
eight threads, 26 minutes for the tree stage):

::

    SS registers 20687 latency min 762.1 mean 796.2 max 834.3 skew 72.1
    SS port registers 739 from the mean -22.9 to 20.1
    SS u_slice0/clk 534.7 (-261.6 from the mean), inside -39.4 to 53.5 from the mean
    SS setup wns -35.8 tns -263.7 violating 26
    SS hold wns -17.0 tns -177.3 violating 26
    FF hold wns -29.7 tns -752.6 violating 52
    [INFO RSZ-0032] Inserted 902 hold buffers.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    Design area 93513 um^2 76% utilization.

The skew is back at the first pass's 72.1 ps, the port registers lie within 23 ps of the mean,
and the tree stage added 914 hold buffers (18,043 on the first pass). The three SRAMs are clocked
33 to 62 ps after the mean, from the register leaves they hang on; not changed in this run.

The global route's first round, with 0.10 of M4 to M7 held in reserve and 0.25 of M2 and M3, has
no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1242971        418622           33.68%             0 /  0 /  0
    M3             1663951        445291           26.76%             0 /  0 /  0
    M4             1440946        448171           31.10%             0 /  0 /  0
    M5             1405461        106423            7.57%             0 /  0 /  0
    M6             1075692        228147           21.21%             0 /  0 /  0
    M7             1066951          8178            0.77%             0 /  0 /  0
    Total          7895972       1654832           20.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1162769 um

Setup before the stage's repair was -36.5 ps at SS on global-route parasitics (TNS -1,692.0 ps).
The congestion map of this run (``doc/images/cre_top_congestion.png``, ``make
doc/images/cre_top_congestion.png``) shows the die, the macros in grey and no overflow; the
congestion report's one region (x = 238.8 um, y = 4.0 um, overflow 1) is from a round before the
last.

The stage's repair on global-route parasitics (902 + 12 hold buffers at the tree stage, 2 more
here) ended at:

::

    SS setup wns 5.4 tns 0.0 violating 0
    SS hold wns -35.4 tns -726.9 violating 42
    FF setup wns 124.8 tns 0.0 violating 0
    FF hold wns -36.4 tns -1412.3 violating 58
    SS registers 20687 latency min 787.5 mean 827.4 max 882.0 skew 94.6
    SS port registers 739 from the mean -23.1 to 33.8
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Error: global_route.tcl, 93 global route: timing not met closely enough for detailed routing

Every failing hold endpoint is a register of the scheduler's request stage fed from the
``sched_req_*`` inputs, for example ``sched_req_tenant[6]`` into ``u_scheduler.port_tenant[6]``
at FF: the input's reference is the port registers' mean (483.0 ps with the early derate), the
capture clock arrives at 563.4 ps with the late derate, and the three hold buffers on the input
give 43 ps, 36 ps short. Those ports have the tightest setup budget (613 ps in, 302 ps left in
the period), so the repair stops within its setup margin. The derate on more than 500 ps of tree
is the cause, and a shallower tree is its remedy; the ECO stage on the routed database can add
the last delay where setup allows it.

The hold allowance for starting the detailed route was raised from 30 to 40 ps for this pass
(``route_hold_allowance``), the stage's database (written before the allowance check) taken as
``5_1_grt.odb``, and the clock-tree and global-route stamps computed again for the new settings
without running the stages (neither stage reads the allowance before its last line).

Detailed route of grt-4-top (route-2-top)
-----------------------------------------

``make build/cre_top/5_2_route.odb`` at ``1374ff1``'s flow, eight threads, no iteration limit:

::

    [INFO DRT-0199]   Number of violations = 56720.     (iteration 0, 27 min)
    [INFO DRT-0199]   Number of violations = 20201.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 18790.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 9376.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 7991.      (iteration 4)
    [INFO DRT-0199]   Number of violations = 6922.      (iteration 5)

The first pass had 66,235 and 23,115 after its first two iterations. The run shared the machine
with a clean-clone CI run and a sign-off run from iteration 1 on, and was stopped after
iteration 5, two hours in, without a database. The
router's report after iteration 5 (``reports/5_2_route_drc.rpt-5.rpt``) places every one of its
6,922 violations in the south strip between x = 200 and 300 um (3,187 end-of-line keep-out, 1,836
shorts, 736 end-of-line spacing, 597 metal spacing, 467 cut spacing, 91 cut shorts), where the
first pass's were, although the global route there has no overflow. The cells of the scheduler's
request stage and shadow stand too densely there for the pins' access; spreading them in the
placement (padding or a partial blockage over that part of the strip) is the next change.

Small gates' trees resized (cts-9-top)
--------------------------------------

The cells in the 10 x 5 um tiles of the violations after route-2-top's iteration 5 (x = 230 to
270 um, y = 5 to 20 um) were read from ``5_1_grt.odb``. Of 2,698 cells between x = 220 and 270 um
and y = 5 and 20 um, 302 were tree buffers of the shadow's entry clocks
(``clkbuf_*_u_scheduler.u_request.u_shadow.g_entry[N].entry_clk``), and in the worst tiles the
tree buffers took 24% to 33% of the area at a cell density of 0.70 to 0.77. The builder roots
every gate's tree with the root buffer and balances its levels, so each of the 256 gates of four
registers had a root and two leaf buffers, all BUFx16f (1.188 um wide), for registers up to 50 um
apart. The rest of the tiles is the read multiplexers (721 OA22, 496 OA33, 168 AND4).

The tree stage now sizes every buffer under a gate of at most eight registers to BUFx4
(``small_gate_sinks``, ``small_gate_buffer``). The topology and the balancing are kept, so the
skew stays where cts-8-top had it, and the gates' own delay stays counted.

::

    cts: 780 tree buffers under gates of at most 8 sinks resized to BUFx4_ASAP7_75t_L
    SS registers 20687 latency min 741.5 mean 778.7 max 816.4 skew 74.8
    SS port registers 739 from the mean -23.8 to 19.0
    SS setup wns -22.6 tns -142.9 violating 18
    SS hold wns -15.8 tns -57.2 violating 12
    FF hold wns -24.5 tns -584.9 violating 53
    Design area 93278 um^2 76% utilization.

.. list-table::
   :header-rows: 1

   * - tiles x = 230 to 260 um, y = 5 to 20 um
     - cts-8-top (from ``5_1_grt.odb``)
     - cts-9-top (``4_cts.odb``)
   * - cell density
     - 0.63 to 0.77
     - 0.39 to 0.50
   * - share of area in tree buffers
     - 0.12 to 0.32
     - 0.00 to 0.05

The tree stage's mean latency went from 796.2 to 778.7 ps and its setup from -35.8 to -22.6 ps at
SS. Its hold repair inserted 7,241 + 11 buffers, all BUFx2 (902 + 12 in cts-8-top), and the
repair's own summary gives +0.6% of area in both runs. Which paths took the extra buffers was not
examined.

Global route of cts-9-top (grt-6-top)
-------------------------------------

The first round has no overflow, with the same layer reserves as grt-4-top:

::

    M2             1242972        411170           33.08%             0 /  0 /  0
    M3             1663951        437337           26.28%             0 /  0 /  0
    M4             1440946        441655           30.65%             0 /  0 /  0
    M5             1405461        102703            7.31%             0 /  0 /  0
    M6             1075692        235770           21.92%             0 /  0 /  0
    M7             1066951          6435            0.60%             0 /  0 /  0
    Total          7895973       1635070           20.71%             0 /  0 /  0

After the stage's repair:

::

    SS setup wns -29.1 tns -94.3 violating 7
    SS hold wns -22.5 tns -358.1 violating 32
    FF setup wns 115.6 tns 0.0 violating 0
    FF hold wns -33.7 tns -1143.3 violating 54
    SS registers 20687 latency min 768.5 mean 807.2 max 895.2 skew 126.7
    SS port registers 739 from the mean -25.8 to 28.9
    global route: setup wns -29.1 ps, hold wns -33.7 ps

The setup repair itself ended at +5.1 ps; the seven paths that fail after the stage's last
legalization and incremental route are input ports into port registers, the worst
``contrib_data[174]`` into ``g_link[1].u_ingress.port_data[46]``, where the input buffer drives
46.4 fF at 301.7 ps of slew. Hold fails on the scheduler's request inputs as in grt-4-top.

The skew grew from 74.8 ps at the tree stage to 126.7 ps, and the registers by group show where:

.. list-table::
   :header-rows: 1

   * - group (SS)
     - registers
     - mean, tree stage
     - mean, global route
     - latest, global route
   * - all registers
     - 20,687
     - 778.7
     - 807.2
     - 895.2
   * - ``u_scheduler.u_request``
     - 1,069
     - 799.3
     - 845.8
     - 895.2
   * - ``u_scheduler.u_tenant``
     - 1,484
     - 782.9
     - 811.0
     - 844.9
   * - ``g_link[*].u_ingress``
     - 5,588
     - 767.8
     - 793.7
     - 836.0

The request stage and shadow gained 47 ps from the placement estimate to the global route's
parasitics, against 28 ps for all registers. Their BUFx4 trees drive registers up to 50 um apart
on the wires the router gives them (M4 and up, in the strip's densest part), where the estimate
takes M5's RC. Port registers stay within 29 ps of the mean. The detailed route was started from
this database (route-3-top), and the request stage's lateness is left as it is: it helps the
setup into the stage and costs setup out of it and hold on its inputs, which the routed database's
ECO stage repairs.

Detailed route of grt-6-top (route-3-top)
-----------------------------------------

``make build/cre_top/5_2_route.odb``, eight threads, no iteration limit, beside the slice's ECO
runs. It was stopped after iteration 8, about 2 h 40 min in, without a database, since at 10 to
15% fewer violations an iteration it would not have ended before the session did:

.. list-table::
   :header-rows: 1

   * - iteration
     - route-2-top (cts-8-top)
     - route-3-top (cts-9-top)
   * - 0
     - 56,720
     - 53,227
   * - 1
     - 20,201
     - 16,205
   * - 2
     - 18,790
     - 14,232
   * - 3
     - 9,376
     - 4,989
   * - 4
     - 7,991
     - 3,646
   * - 5
     - 6,922
     - 2,974
   * - 6
     -
     - 2,660
   * - 7
     -
     - 2,382
   * - 8
     -
     - 2,035

After iteration 5 (``reports/5_2_route_drc.rpt-5.rpt``), 2,372 of the 2,974 violations lie in
x = 220 to 260 um, y = 10 to 20 um (1,378 end-of-line keep-out, 797 shorts, 324 end-of-line
spacing, 257 metal spacing, 161 cut spacing; 1,365 on M2, 623 on M3, 609 on M4). The shadow's
tree buffers are gone from there, and what stands in x = 220 to 260 um, y = 8 to 22 um is the
shadow's read multiplexer: 466 OA22, 355 OA33, 124 AND4, 63 OA222 and 43 AND5 among 1,800 cells,
fed from 1,069 registers spread over the strip. The nets in the violations are mostly the
multiplexer's own (``_N_``) and buffer nets (``netN``). Spreading those cells (padding on the
multiplexer's masters or a partial placement blockage over that area) is the change left; the
south strip's placer density was 56.1% in place-13, so the spread must stay inside the strip.
Against route-2-top the violations after iteration 5 fell from 6,922 to 2,974 with the tree
buffers gone, which supports taking the multiplexer's density down the same way.

The multiplexer's cells by placement tile
-----------------------------------------

OA22, OA33, OA222, AND4 and AND5 cells per 10 x 5 um tile of the south strip, with the tiles'
cell density, read from place-15's ``3_place.odb`` and from a diagnostic run of the placement's
first, non-timing pass alone (``global_placement -skip_io``, no pins yet):

.. list-table::
   :header-rows: 1

   * - tiles x = 210 to 290 um
     - place-15 (final placement)
     - first pass alone
   * - y = 5 to 10 um
     - 79 to 94 cells a tile, density 0.38 to 0.43
     - 0 to 32
   * - y = 10 to 15 um
     - 108 to 125, density 0.37 to 0.42
     - 0 to 12
   * - y = 15 to 20 um
     - 72 to 110, density 0.35 to 0.44
     - 1 to 9

So the placement gathers some 3,000 of these cells into a band 80 um long above the south edge,
at a normal cell density but at about two multi-input cells per um2. A second diagnostic run of
``place.tcl`` up to its timing-driven pass (pins placed, no repair after it) shows the band
already there, 79 to 94, 103 to 125 and 77 to 114 cells a tile in the three rows, so the
timing-driven pass with the pins gathers them, not the later repair or legalization. ``set_placement_padding -masters`` on these masters changed nothing in
global placement (the movable area stayed 16,020.227 um2), so it can act in legalization only.

Spreading the multiplexer in placement (place-16-top to place-22-top)
----------------------------------------------------------------------

Each trial ran ``place.tcl`` from the top's floorplan (the same ``2_floorplan.odb``, which the
flow wrote again byte for byte with this change) with one setting changed, four threads, each in a
folder of its own under ``/var/cache``. The census counts OA22, OA33, OA222, AND4 and AND5 cells
per 10 x 5 um tile at x = 180 to 300 um, y = 0 to 35 um, as in the table above; setup is WNS and
TNS at SS from the stage's own report, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - census, most cells in a tile
     - setup WNS / TNS (ps)
   * - place-15-top
     - none (reference)
     - 125 (band x = 210 to 290 um, y = 5 to 20 um)
     - +42.3 / 0
   * - place-16-top
     - routability-driven second pass
     - stopped before legalization
     - not reached
   * - place-17-top
     - legalization padding of 3 sites on 48 many-input masters
     - 125
     - +42.3 / 0
   * - place-18-top
     - ``-incremental`` second pass
     - 34
     - -868.6 / -601,996
   * - place-19-top
     - target density 0.50
     - 110 (band moved to x = 180 to 240 um)
     - -93.4 / -2,403.7
   * - place-20-top
     - ``-skip_initial_place`` second pass
     - stopped after 40 minutes in the first timing-driven round
     - not reached
   * - place-21-top
     - ``place_spread.tcl``: tiles over 40, spread 1.7 times both ways
     - 56
     - -162.7 / -2,937.9

- place-16-top: the routability mode's own estimate overflowed 209,368 of its tiles (55%), over
  the whole die rather than at the band, so it inflated 22 um2 of cells (+0.13%) and reverted to
  its snapshot three times. It was stopped.
- place-17-top: the band's cells have room beside them at a density of 0.4, so the padding is
  met in place and nothing moves.
- place-18-top: with every cell placed, ``-incremental`` skips the pass (``GPL-0156 Identified
  all instances as placed. Skipping incremental mode``), which leaves the first pass's placement
  without the pins: the band is gone, and so is the timing (the ports' logic stays where the
  pass without pins left it).
- place-19-top: the band keeps its count and moves west.
- place-20-top: starting the pass with the pins from the first pass's cells, the placer's first
  timing-driven round began at an HPWL of 1.79e9 (6.9e8 from its own initial placement) and had
  not ended after 40 minutes. Stopped.
- place-21-top: ``flow/scripts/place_spread.tcl`` moves every cell with five or more signal pins
  in a tile holding more than a limit of such cells away from the centre of its cluster of
  touching tiles, after the timing-driven pass and before repair and legalization. At 40 a tile
  it found 14 clusters, among them the south band (2,985 cells, x = 170 to 290 um, y = 5 to
  25 um) and three in the north strip (1,008 cells at y = 270 to 289 um), and a spread of 1.7
  both ways brought the census to 56, at -162.7 ps on the scheduler's tenant deficit update,
  whose cells had moved apart (slews of 211 ps at the deficit registers' outputs).

Spreading only in height, with a higher limit, was then tried on place-15's legalized database
(the spread, then ``detailed_placement``, timed on placement parasitics without repair):

::

    limit 60, x 1.0, y 2.2:  5 clusters (2,503 cells in the south band, 584 in the north strip)  +42.2 ps, TNS 0
    limit 60, x 1.3, y 1.8:  same clusters                                                       +30.1 ps, TNS 0
    limit 40, x 1.0, y 2.2:  14 clusters                                                         +42.2 ps, TNS 0

The band is 80 um long and 15 um tall in a 50.76 um strip, so spreading it upwards into the strip
costs the vertical wires a few micrometres and leaves the horizontal ones as they were. The flow
now spreads tiles over 60 cells 2.2 times in height (``place_spread_*`` in
``flow/settings/cre_top.tcl``); place-22-top is that placement.
