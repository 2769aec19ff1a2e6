Project target scripts on the placed design
===========================================

The scripts behind ``make targets`` were run on the placed databases and netlists of both
levels (``STAGE=3_place``, from ``make slice-place`` and ``make top-place`` at commit
``bcb121b``), since no clock tree, routing or SPEF exists yet. The whole run,
``make targets STAGE=3_place SPEF_cre_top= SPEF_cre_slice=``, took 5 minutes once the
simulations were built, and failed as it should on ``report-cre_slice`` and ``report-cre_top``
(ideal clocks) and ``flat-timing`` (no parasitics). The reports are in
``build/LEVEL/targets/``. Every script was also given a bad input once and failed, as listed
below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - cre_slice
     - cre_top
     - verdict
   * - utilization at the floorplan
     - 54% (slice), within 1 point
     - 54.06%
     - 36.25% of the strips and channels (no target)
     - pass
   * - utilization after placement
     - at most 70% (flow bound)
     - 54.26%
     - 38.01%
     - pass
   * - SLVT share, synthesized netlist
     - at most 32%
     - 13.68% of 25,136
     - 6.64% of 75,055
     - pass
   * - SLVT share, placed netlist
     - at most 32%
     - 9.67% of 24,761
     - 2.73% of 77,766
     - pass
   * - banned-class cells (AOI/OAI 5+, FA, MAJ)
     - counted; 0 after the kit update
     - 12, 0, 75 at both stages
     - 13, 0, 683 at both stages
     - counted (fails with ``BANNED=zero``)
   * - port-register skew by edge
     - 5% of the period or 30 ps from the mean
     - not measured, ideal clocks
     - not measured, ideal clocks
     - fail
   * - grant latency (RTL, ``+test=workload``)
     - at most 4 cycles
     - 
     - 3 cycles
     - pass
   * - scan shift, chain lengths
     - every flop on a chain, data intact
     - 1447, 1447, 1447, 1445 (all inverted)
     - 4209, 4209, 4209, 4206 (134 APB flops, lockup latch, 4072 core flops), then the
       slices' 16 chains
     - pass
   * - flat timing, no parasitics, ideal clocks
     - setup and hold at least 0
     - 
     - see below
     - fail

The physical-only cells (taps) are left out of the cell counts. The SLVT share falls after
placement because repair resizes cells into LVT and RVT. The synthesized figures equal the
census that synthesis prints.

Utilization
-----------

``report_utilization.tcl`` counts cells and memories over the core. At the top the four
slices are taken out of both the used area and the core, so the figure is that of the strips
and channels, whose outline follows from the slices and has no starting target.

::

    start build/cre_slice/2_floorplan.odb: core 18283.6 um2, cells 3915.3 um2 (27475), memories 5969.0 um2, hardened blocks 0.0 um2, utilization 54.06%
    stage build/cre_slice/3_place.odb: core 18283.6 um2, cells 3951.2 um2 (27100), memories 5969.0 um2, hardened blocks 0.0 um2, utilization 54.26%
    stage build/cre_top/3_place.odb: core 113011.6 um2, cells 12419.2 um2 (88688), memories 1755.6 um2, hardened blocks 75717.1 um2, utilization 38.01%

Port-register skew
------------------

``report_port_skew.tcl`` finds the first registers on each port's paths, groups them by the
edge of the port's pin and by clock, and compares each register's clock arrival with the mean
over all registers of that clock, at each corner in a session of its own. The limit is read as
the larger of 5% of the period and 30 ps (47.2 ps for ``core_clk``, 500 ps for ``apb_clk``).
On both placed databases no register is behind a clock buffer, so the script reports ideal
clocks and fails:

::

    clock tree: 0 of 5788 registers behind a clock buffer (0.0%), depths 0 5788
    FAIL clocks are ideal: build/cre_slice/3_place.odb has no clock tree, so skew and insertion delay are not measured

To see the measurement work, a clock tree was built on a scratch copy of the placed slice
outside the flow (``clock_tree_synthesis`` with BUFx4 to BUFx12, placement parasitics). Those
figures belong to that scratch tree, not to the design:

::

    core_clk: period 943.0 ps, 5788 registers, mean insertion delay 508.1 ps, limit 47.2 ps from the mean
    north edge, core_clk: 155 port registers, insertion delay 465.3 to 505.8 ps (mean 502.6), worst -42.7 ps from the tree's mean at out_ready_q$_SDFF_PP0_/CLK
    FAIL south edge, core_clk: 202 port registers, insertion delay 456.0 to 531.9 ps (mean 522.3), worst -52.1 ps from the tree's mean at in_valid_q$_SDFF_PP0_/CLK

The same run lists four slice inputs with an AND gate between the pin and the first register
(``cmd_valid``, ``free_ready``, ``in_valid``, ``out_ready``), against the plan's registers at
the pins, and eleven ports with no register (``in_tag`` bits 0, 1, 30 and 31 unread, and seven
``out_header`` bits tied low).

Scan shift
----------

``scan_chains.py`` traces each chain from ``scan_out`` back to ``scan_in`` in the netlist, into
the slice netlist at each slice instance, and records its flops, its inversion and the clock of
each flop. A change of clock must pass a lockup latch clocked like the flop before it. Every
scan flop of each level is on a chain (5,786 in the slice, 16,833 at the top). Verilator then
shifts a run of zeros, a run of ones and a different pseudo-random stream through every chain
with ``scan_en`` and ``test_mode`` high and both clocks in phase at 10 ns. Cells come from the
kit's TT Liberty through Yosys ``read_liberty``, the clock gate from its own model, the SRAMs
from ``tb/models``, and at the top each slice is an instance of the slice netlist. The shifter
finds the delay at which ``scan_out`` repeats what was shifted in, and that delay and its
polarity must equal the traced chain.

Both levels pass. The slice's Verilator build takes 100 s and its shift 0.2 s; the top's, with
the four slice netlists, 451 s (2.7 GB) and 5 s.

::

    SCAN chain 0: 1447 flops, inverted, 129 bits checked at scan_out          (cre_slice, 1 to 3 alike)
    SCAN chain 0: 4209 flops, inverted, 129 bits checked at scan_out          (cre_top, 1 and 2 alike)
    SCAN chain 3: 4206 flops, upright, 132 bits checked at scan_out
    SCAN chain 4: 1447 flops, inverted, 2891 bits checked at scan_out         (u_slice0 chain 0)
    SCAN 20 chains, 4337 shift cycles
    SCAN PASS

Top chain 3 starts with the 134 flops on ``apb_pclk``, then the lockup latch ``scan_lockup``
on the same clock, then 4,072 core flops, and the shift passes through the latch without a
lost or added cycle.

The first top run failed on all twenty chains with measured lengths of 0 to 12. The cause was
the shifter, not the netlist: its histories, an unpacked array of queues with one queue a
chain, were shared among the chains in Verilator 5.046 at twenty chains, while four chains had
measured right. Twenty shift registers in a scratch bench gave the same wrong lengths. The
histories are now one packed word a cycle, and ``make scan-shift`` first runs
``scan_reference_tb``, twenty shift registers of 1 to 4,209 stages, inverting and not
(``tests/cases/scan_reference_chains.txt``), which the shifter must measure exactly. The old
shifter fails that bench (``expected 1 flops inverted, measured 0 upright``); the new one passes
it in 24 s.

Flat timing
-----------

``flat_timing.tcl`` runs in ``sta``, one session for each mode and corner: both netlists, the
top linked with the slice netlist in each of its four instances, the committed SDC of the mode,
and the SPEF of each level with ``-path`` for each slice. No SPEF exists yet, so the runs below
had no wire parasitics and ideal clocks, and each fails for that reason alone. The figures show
only cell delays, which is why setup at SS reads +50.3 ps here against -1059 ps at placement.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +50.3
     - +11.1
   * - func
     - TT
     - +181.7
     - -0.2
   * - func
     - FF
     - +218.4
     - -14.8
   * - shift
     - SS
     - +4360.5
     - -9.6
   * - shift
     - TT
     - +4537.8
     - -9.9
   * - shift
     - FF
     - +4646.4
     - -14.1

The worst setup endpoints are ``scan_out[16]`` and ``scan_out[17]`` at half the period. The
worst hold at FF is on the write data of the slice's metadata SRAM (``u_slice0/u_meta``
``wd_in``, -14.8 ps against the macro's 58 ps hold), which the placed slice has no hold buffers
for yet. Hold with ideal clocks and no hold buffers says little about the routed design.

Failing once
------------

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - report_utilization.tcl
     - ``ODB=build/cre_slice/6_final.odb``, which does not exist
     - ``FAIL stage: no database``, exit 1
   * - report_cells.py
     - the slice netlist cut at 3 MB; a cell renamed to ``SDFHx1_ASAP7_75t_X``; ``--banned zero``
     - ``module cre_slice has no endmodule``; ``unknown cell``; ``87 cells, none allowed``, exit 1
   * - report_port_skew.tcl
     - the placed databases, which have no clock tree
     - ``clocks are ideal``, exit 1
   * - report_grant_latency.py
     - a missing log; the log without its FIGURE line; the figure changed to 5
     - ``No such file``; ``0 grant latency figures, not one``; ``5 cycles above 4``, exit 1
   * - scan_chains.py
     - ``--expect 1447,1447,1446,1445``
     - ``chain lengths [1447, 1447, 1447, 1445], expected [...]``, exit 1
   * - scan_shifter.sv
     - the slice's chain table with chain 2 at 1446
     - ``expected 1446 flops inverted, measured 1447 inverted``, ``SCAN FAIL``
   * - scan_shifter.sv
     - a copy of the slice netlist with ``SE`` of ``abort_slot[2]`` tied low
     - the trace passes; ``chain 3: expected 1445 flops, scan_out never repeats the pattern``
   * - scan_shifter.sv
     - the reference table with 1446 for the 1447-stage chain and the 4209-stage chain marked inverted
     - ``expected 1446 flops upright, measured 1447 upright``, ``expected 4209 flops inverted, measured 4209 upright``, ``SCAN FAIL``
   * - scan_shifter.sv
     - its first version, on the top and on the twenty reference chains
     - wrong lengths on every chain, ``SCAN FAIL`` (the fault was the shifter's, see above)
   * - flat_timing.tcl
     - its first version, whose pattern missed the ``worst slack max`` form of this OpenSTA
     - ``FAIL setup: unparsed report: worst slack max -685.8``
   * - flat_timing.tcl
     - placed netlists without SPEF
     - ``FAIL parasitics: no SPEF given``, exit 1
   * - check_floorplan.tcl
     - the top's trial placement (runs/placement.rst, West-edge scan pins) with its pins placed by
       the pin script before the move
     - 36 lines such as ``FAIL scan_out[0] is on the north edge, not the west edge``, exit 1 (the
       check before the change passed the same placement)
   * - check_floorplan.tcl
     - the top's settings with ``scan_in[7]`` added to the south edge
     - ``FAIL the settings put scan_in[7] on the south and west edges, not the west edge``, exit 1
   * - check_floorplan.tcl
     - a copy of the top's trial placement with ``scan_in[7]`` moved to the south edge
     - ``FAIL scan_in[7] is on the south edge, not the west edge``, exit 1

Not tested yet
--------------

Port skew and insertion delay on a real clock tree (``4_cts`` or later), flat timing with
extracted parasitics and propagated clocks, the scan shift on ``6_final.v``, the cell census on
the final netlist and the banned-class bar of zero after the kit update all wait for the later
stages. The SPEF names in ``flow/targets.mk`` (``STAGE.CORNER.spef``) are a guess, to be set
with ``SPEF_LEVEL`` once the route stage writes them. The grant latency figure is the bench's
first answer only; the bench itself holds every answer to the same four edges.

``make targets`` with no top layout (targets-1)
-----------------------------------------------

``make targets`` at ``c605bbe`` (the step of ``make signoff``), after the top's flow had stopped
at its global route, 28 min 35 s:

::

    utilization cre_slice: PASS (58.83% final, 54.08% at the start)
    cells cre_slice: PASS;  port skew cre_slice SS, TT, FF: PASS
    utilization cre_top: FAIL (no database build/cre_top/6_final.odb)
    cells cre_top: FAIL (no build/cre_top/6_final.v);  port skew cre_top SS, TT, FF: FAIL
    check_floorplan: pass (on build/cre_top/3_place.odb; pins west 127, south 781, north 648;
                     chains 6076 6076 6076 6074)
    grant latency 3 cycles, at most 4: PASS
    scan shift: reference and cre_slice PASS; cre_top: its netlist's prerequisites ran the top's
                global route again, which stopped at its timing gate (-438.2 ps, as in grt-23-top)
    flat timing func and shift, SS, TT, FF: FAIL (no final netlists of the top)
    targets failed: report-cre_top scan-shift flat-timing

The global route run again by the scan shift's prerequisites repeated grt-23-top's result.
