First placement of both levels
==============================

Both levels were taken through synthesis, scan replacement and stitching, floorplan, global
placement (timing driven), electrical repair and detailed placement with ``make slice-place`` and
``make top-place`` at ``LANES`` = 2. Timing is read at the SS corner with ideal clocks, placement
parasitics, 5% OCV derates, the 10% derate on the typical-only SRAM views, 28 ps setup
uncertainty, and scan flops and clock gates in place.

cre_slice
---------

The die is 89.42 x 211.68 um (2.37 tall to 1 wide) from 3,847 um2 of cells and 5,969 um2 of macros
at 54% utilization. The four banks stand in
two columns against the west and east edges with their pins toward the centre, and the metadata
macro sits at the south of the centre channel. At two lanes synthesis takes 56 s, the floorplan
29 s and placement 143 s on four threads (``make BUILD=build/lead slice-place``).

::

    worst slack max 77.6
    tns max 0.0
    Design area 9920 um^2 54% utilization.

The worst paths in the functional mode run from an ``out_data`` port flop to ``scan_out[3]``,
the chain's last flop, through 100 um of wire to the north edge (+77.6 ps), and from the input
buffer's start pointer to the metadata command queue (+82.4 ps). The first placement of this
RTL, at four lanes, read -91.9 ps on the reset input; the slice's own timing estimate then led to
a tree priority encoder in the scrubber and prefix adders in the adder lanes, and a later
placement at four lanes read -24.6 ps and then +69.4 ps once the flow buffered the ports and the
scan enable by location.

cre_top
-------

The die is 400.03 x 286.20 um from four slices of 89.42 x 211.68 um with 8.04 um channels, a
south strip of 50.76 um and a north strip of 21.60 um. The strips hold 11,445 um2 of cells and
1,756 um2 of macros. The placer's own figure of 80% counts the four slices as cells; the strips
alone are about 38% full, because the height of the top macros in the south strip and the 1.4 to
1 outline set the die, not the cell area. Placement takes about 16 minutes on four threads.

::

    worst slack max -1059.1
    tns max -111663.4
    Design area 89892 um^2 80% utilization.

The worst paths all start at the read pointer of a beat FIFO and cross the die:

::

    -1059.1 to -884  g_link[3].u_ingress.read_pointer[0] -> in_data (slice input registers)
     -494            beat_data -> in_data
     -437            u_merge.g_buffer[3].u_buffer.read_pointer -> result_data

The pointer fans out to the 8:1 read multiplexer of 160 bits, and the selected word then travels
through the crossbar's 4:1 selection to a slice input register up to about 400 um away, in one
cycle; the merge has the same shape from the slices to the result links. The paths are mostly
repeaters along the wire, so repair cannot fix a path that is twice the period. An earlier
placement of the same RTL on a die of 406.08 x 290.52 um read -1039.6 ps with the merge's
``read_pointer -> result_data`` paths worst.

The fix belongs in the RTL: each beat FIFO gets a registered head word, so that the crossbar and
the merge select between flops, and the crossbar and the merge get one register stage for the
wire across the die. The next section records it.

cre_top with registered heads and wire stages
---------------------------------------------

Four runs of ``make top-place`` took the top from -1059 ps to the figures below, each on four
threads and about 40 to 45 minutes for placement alone. Timing is read as above. The runs used
commits ``0fd30f9`` (place-3-top), ``8d412fa`` (place-4-top), ``f1ae8f8`` (place-5-top) and
``0c27309`` (place-6-top). The lines below come from ``build/cre_top/reports/3_place_timing.txt``
and, for the lists of path classes, from ``find_timing_paths`` on the same placed database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells (synthesis)
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - place-2-top
     - before
     - 75,055
     - 400.03 x 286.20
     - -1,059.1
     - -111,663
     -
   * - place-3-top
     - registered heads, wire stages, valid/ready result links
     - 82,539
     - 400.03 x 286.20
     - -824.9
     - -128,725
     - 767
   * - place-4-top
     - requests, allocation and selects from flops
     - 85,625
     - 400.03 x 286.20
     - -209.5
     - -4,228
     - 79
   * - place-5-top
     - north strip of 0.4 of the strips
     - 85,625
     - 416.45 x 298.08
     - -61.8
     - -82.3
     - 2
   * - place-6-top
     - scan pins at the ends of the chains
     - 85,625
     - 416.45 x 298.08
     - -83.8
     - -324.9
     - 8

**Registered heads and wire stages (place-3-top).** Each link FIFO and each merge buffer keeps
seven beats in storage behind a head register, the crossbar registers the selected word once
before the slice port register, and each result link has a wire stage, a link buffer of four beats
and a port register loaded by ``result_ready``. The crossing paths are gone, but the worst path
moved inside the link::

    worst slack max -824.9
    tns max -128724.5
    -824.9  g_link[2].u_ingress.free_pointer[1] -> g_link[2].u_ingress.head_data[66]
    -614.8  g_link[*].u_ingress.beat_count[*] -> g_link[*].u_ingress.head_data[*]
    -387.8  u_merge.g_buffer[3].u_buffer.capture_header[1] -> u_merge.waiting[2][1]
    -201.3  u_merge.credit[2][2] -> u_merge.g_buffer[3].u_buffer.write_pointer[2]

The link removed a non-member contribution's four beats at once, so the read index of the head's
multiplexer came through the lookup result of the head entry, and the select then fanned out to
128 bits through about 740 ps of buffers and wire. The merge chose slices for all four links in one
cycle, one link after the other, behind the capture flop of each slice's last beat (about 690 ps of
logic after the wire), and the pop from the merge steered where a captured beat was written.

**Requests, allocation and selects from flops (place-4-top).** The link discards a non-member's
beats one per cycle, so the head's read select comes from the read pointer and the count alone.
Each link registers its crossbar request from the state its head will have in the next cycle, with
and without a pop, so the crossbar's choice starts from flops. The merge offers a result once its
last beat is buffered, gives at most one result per cycle to the first free link from the first
waiting slice, selects each stage word with a one-hot register of its own, and writes a captured
beat to the head only into an empty buffer. The worst paths were then the scheduler's pools and
the merge's buffers in the north strip::

    worst slack max -209.5
    tns max -4228.1
    -209.5  u_scheduler.g_pool[3].u_pool.prefetch_count[0] -> u_scheduler.g_pool[3].u_pool.push[23]
    -159.6  result_data[503] -> scan_out[3]
    -101.3  u_merge.g_buffer[3].u_buffer.read_pointer[1] -> u_merge.buffer_header[17]
     -58.0  u_merge.credit_ok[0] -> u_merge.credit_ok[0]
     -57.0  u_core_reset.sync_q -> u_merge.g_buffer[3].u_buffer.complete

The merge's flops had outgrown the north strip. The merge, with its buffers, wire stages, link
buffers and port flops, holds 9,392 of the top's 20,665 flops (45 %), but the floorplan gave the
north strip 0.3 of the strip height, 21.6 um. Its cells spread into the channels between the slices
(the merge's allocation flops were placed at y = 60 to 90 um, in the channel between slices 1 and 2),
which stretched every merge path.

**North strip (place-5-top).** The floorplan now gives the north strip 0.4 of the strip height,
about the most that keeps the channels within 12 um. The die grew to 416.45 x 298.08 um, with
channels of 11.3 um and strips of 50.76 um south and 33.48 um north. Every path of the merge, the
crossbar and the links then met timing, and the scheduler's pools met too::

    worst slack max -61.8
    tns max -82.3
    -61.8  scan_in[2] -> g_link[1].u_ingress.port_data[27]/SI
    -20.5  result_data[466] -> scan_out[3]

The two misses are the ends of scan chains. The chains are stitched from south to north, but the
pin placer had put every ``scan_in`` pin at the north end of the west edge, about 300 um from the
first flop of its chain, and the functional mode gives the scan pins half the period.

**Scan pins (place-6-top).** The pin script now places the ``scan_in`` pins beside the south strip
and the ``scan_out`` pins beside the north strip, on the west edge.

::

    worst slack max -83.8
    tns max -324.9
    -83.8  cfg_pool_index[1] -> response_data[5]
    -57.0  cfg_pool_index[1] -> response_data[6]
    -20.0  result_data[456] -> scan_out[3]

The ``scan_in`` paths met. The worst paths are now the configuration path's read of the pool
registers into the response flops (seven endpoints, from -83.8 ps), which met in place-5-top and
read -46.1 ps in place-4-top with the same RTL, so it moves with the placement, and the end of
chain 3, whose last flop sits near the north-east corner, about 370 um from its pin on the west edge.
No path of the links, the crossbar, the merge or the result links misses in place-5-top or
place-6-top. The target of -47 ps is therefore not met at this run, on paths outside these units:
the configuration read path needs its own register stage or a placement closer to the configuration
flops, and the last scan flops of the eastern chains need a pin budget or a chain order that brings
them to the west edge.

Synthesis of the top, from ``build/cre_top/reports/1_synth_cells.txt``:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - SLVT
     - AOI/OAI of 5+ inputs
     - FA
     - MAJ
   * - before (``c1f2428``)
     - 75,055
     -
     - 6.6 %
     - 13
     - 0
     - 683
   * - registered heads and wire stages
     - 82,539
     - 20,617
     - 6,525 (7.9 %)
     - 13
     - 0
     - 677
   * - requests, allocation and selects from flops
     - 85,625
     - 20,665
     - 9,481 (11.1 %)
     - 56
     - 0
     - 280

The link buffers, wire stages and registered requests add 10,570 cells to a top that was already
over its size bar, and the top's size stays open. Hold, the clock tree and routing were not run.

Registered free count (place-7-top)
-----------------------------------

Place-5 and place-6 read their worst path from ``cfg_pool_index`` to ``response_data``, through the
pools' five-term free count. Commit ``c850fcd`` registers the selected pool's count in the
scheduler. The top was synthesized again (85,299 cells, 20,783 flops, 11.6% SLVT, 42 AOI/OAI of
five or more inputs, no FA, 430 MAJ) and placed with the slice views written from the integrated
slice's placement (``make BUILD=... top-place``, the views taken as built). The bench passed on
this commit (top, 14 of 14 items).

::

    worst slack max -49.5
    tns max -105.6
    -49.5  cfg_pool_index[0] -> response_data[3]
    -35.4  result_data[484] -> scan_out[3]
    -20.7  cfg_pool_index[0] -> response_data[4]

The free count left the path, but the worst path still starts at ``cfg_pool_index[0]``. That flop
fans out to about 100 loads through five buffers: synthesis merged it with
``cfg_tenant_index[1:0]``, which loads the same address bits in the same cycle, so the path is in
fact the 32-to-1 tenant read multiplexer of quota, quantum, deficit and open count in
``cre_sched_tenant``. It misses the -47 ps target by 2.5 ps. The fix is the same as for the free
count, a register after the tenant read multiplexer, which was not made and placed in time.
``scan_out[3]`` in the functional mode is the second path: the last flop of top chain 3 is a
result port flop about 370 um from its pin, and the stitcher does not yet end a chain next to its
output pin.

Registered tenant register view (place-8-top)
---------------------------------------------

Commit ``efc2e77`` registers the quota, quantum, open count and deficit after their 32-to-1
selection in ``cre_sched_tenant``. The configuration block loads the index in its SELECT state, a
cycle before it reads the value, as for the free count. Synthesis gave 85,612 cells and 20,823
flops (40 more), 10.3% SLVT, 45 AOI/OAI of five or more inputs, no FA and 379 MAJ. The top was
placed with the same slice views as place-7, and the bench passed on this commit (top, 14 of 14
items, figures unchanged).

::

    worst slack max -39.5
    tns max -39.5
    -39.5  result_data[427] -> scan_out[3]      (functional mode, half-period port budget)
    +11.8  u_pool[0].list_words[0] -> u_pool[2].push[2]

The tenant path is gone, and every register-to-register path meets timing. The one violator is
the functional-mode budget of ``scan_out[3]``: top chain 3 ends on a result port flop near the
north-east corner, and its pin stood at the north end of the west edge, about 370 um away, behind
three BUFx16f repeaters. The placement now meets the -47 ps target with 7.5 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - place-7-top
     - -49.5
     - -105.6
     - ``cfg_pool_index[0]`` (merged with ``cfg_tenant_index[1:0]``) to ``response_data``
   * - place-8-top
     - -39.5
     - -39.5
     - ``result_data[427]`` to ``scan_out[3]`` (functional mode)

The top's own chain outputs are now placed on the north edge over the middle of each chain's
quarter of the flops (``cre_top.pins.tcl``), from the flops' first placement, so that each chain's
last flop lies near its pin.

Chain outputs over their chains (place-9-top)
---------------------------------------------

Commit ``a1bf1b8`` places each top chain's output on the north edge over the middle of the
chain's quarter of the flops. The netlist and slice views are those of place-8.

::

    worst slack max 38.6
    tns max 0.0

Every path meets timing at placement. The worst paths left are register-to-register paths in the
scheduler's pools, with 38.6 ps to spare.

Routed slice views (place-10-top, place-11-top)
-----------------------------------------------

Place-10 took the routed slice's views (route-3), whose clock-to-output arcs include the slice's
own insertion delay (315 ps at SS) while placement keeps the clocks ideal. It read -394.6 ps
(TNS -4,060.7 ps), every violator a slice chain output: each left the slice at the west end of its
south edge and crossed the die to the north end of the west edge behind five BUFx16f repeaters.
Commit ``2964cbb`` puts each slice's chain ports on the south edge under the slice. Place-11
then met every path at +42.3 ps, TNS 0, 91,702 um2 at 75%.

West-edge scan pins (pins-trial-top)
------------------------------------

The pin script now places every scan pin on the west edge, beside the APB and clock pins, and the
stitch runs each top chain east through a band of the south strip and back west through a band of
the north strip (``scan_loops``), so that it starts and ends beside its pins. The slice's views
were being rebuilt at the time, so the scripts were tried on the top's synthesized netlist (84,891
cells, 20,819 flops, the RTL of ``194e412``) with a stand-in abstract of the slice, written by hand
outside the project from the slice's outline and the pin positions of the handoff notes (Pins by
edge). The floorplan script ran as it stands (die 416.448 x 298.08 um, channels 11.318 um, strips
50.76 and 33.48 um). The placement was a stand-in too: the first global placement of
``place.tcl`` (pins skipped, partial blockages in place), the pin script, the stitch, the port
buffers and a legal placement, without the timing-driven second pass and the repair. The same
placement was stitched with the scripts before and after the change, and the clock-tree stage's
reorder was run on it with the clock gates' nets standing in for the tree's leaves.

The first version of the pin script placed the scan pins in ordered pin groups. The floorplan
stored the groups in its database, and the placement's second pass of the same script stopped::

    [ERROR PPL-0104] Pins  scan_in[0] scan_in[10] ... scan_out[9] are assigned to multiple groups.

``clear_io_pin_constraints`` left the groups in place, so each scan pin now has a region of its
own, 0.5 um long, which both passes give alike.

.. list-table::
   :header-rows: 1

   * - pins-trial-top
     - before
     - after
   * - signal pins on the west, south and north edges
     - 91, 813, 652
     - 127, 781, 648
   * - length between the elements of the four top chains
     - 37.1 mm
     - 37.0 mm
   * - ``scan_in[c]`` to its chain's first element
     - 58 to 314 um
     - 14 to 48 um
   * - a chain's last element to ``scan_out[c]``
     - 10 to 54 um (pins on the north edge over the chains)
     - 48 to 106 um
   * - longest step in a top chain
     - 70 to 305 um
     - 243 to 285 um, from the south band to the north band
   * - farthest scan pin of slice 0, 1, 2 and 3 from the slice's south-west corner
     - 70 um each (pins under the slice)
     - 20, 117, 217 and 322 um
   * - reorder of the new chains by clock gate, four chains
     - without a window: 79.5 mm; last elements 55 to 342 um from ``scan_out[c]``, two of them over
       300 um
     - window of four leaves: 83.5 mm; last elements 44 to 160 um from ``scan_out[c]``

The floorplan check passes the new placement (``pins by edge: west 127 south 781 north 648``,
chains 5,205, 5,205, 5,205 and 5,204 scan flops) and fails the placement with the old pins on 36
pins (runs/targets.rst, Failing once).

Not run: the timing-driven placement, repair and timing of any of this, the real slice views,
the clock tree and its reorder, and the scan shift simulation. The functional constraints give
the scan ports half the period (471.5 ps). In place-10-top the slices' chain outputs, which then
crossed the die to the north end of the west edge, missed that budget by up to 394.6 ps, and
signoff-top-3 read -11.3 ps at ``scan_out[16]`` with the pin under slice 3; the new pins stand
about 330 um of wire from slice 3's chain ends.

Placements of the new pins and the mended RTL (place-38-top to place-40-top)
----------------------------------------------------------------------------

These trials ran in side folders with four threads, against slice views written from the slice's
placement (place-38-top, place-39-top) or from route-4 (place-40-top). The scan ports now have a
nominal 200 ps outside the block in the functional mode (``628ef41``), since they carry nothing
that functional operation uses.

- place-38-top (the flow of ``571b3d2``: scheduler pins free along the south edge, tie cells at
  placement) ended at -280.8 ps, with a flop output at 495 ps of slew. The scan scripts were
  replaced under the running stage, which read the new stitch with the old settings, so its
  result is discarded.
- place-39-top (the flow of ``628ef41``, the RTL of ``194e412``) ended at +44.6 ps, TNS 0, and
  ``check_floorplan`` passes it (``pins by edge: west 127 south 781 north 648``). The scheduler's
  input pins stand 18.4 um on average from their first loads, 67.6 um at most
  (``sched_req_tenant[18]``), against up to 112 um on place-37-top.
- place-40-top (the mended RTL: 100,196 cells and 24,250 flops at synthesis, 15,305 and 3,427
  more than before, most of them the seven-beat link buffers and the pools' result lists) ended
  at +49.9 ps, TNS 0, 77% of the core with the slices, in 4,054 s on a loaded machine, and
  ``check_floorplan`` passes it. Port 0's collective pins, placed after the first pass beside
  their flops, stood 117 to 136 um from them after the timing-driven pass, which put the flops
  next to the shadow they read. The placement now places the pins once more after that pass
  (``place_pins_again``, ``5062b09``). Slice 3's chain output ``scan_out[17]``, 652.7 ps after
  the clock through three BUFx16f across the south strip, meets the 200 ps budget by 62.3 ps
  (ideal clocks).

place-41-top (the flow of ``5062b09``, the same RTL) places the pins once more after the
timing-driven pass: the scheduler's input pins now stand at most 24.1 um from their first loads
(``sched_req_collective[31]``), 11.7 um on average over the 56 inputs, against 136 um on
place-40-top. Setup is the same, +49.9 ps and TNS 0 at SS (4,175 s on a loaded machine), and
``check_floorplan`` passes it (west 127, south 781, north 648; chains of 6,062, 6,062, 6,062 and
6,060 scan flops). Fourteen pins stay over the slew limit at placement (worst 428 ps), for the
tree stage's repair.

place-42-top (the build, the flow of ``b2a629f``) is place-41-top's flow against the slice views
written after route-4's ECO stage (place-41-top read the views of the slice's detailed route).
Synthesis gives 100,196 cells, 24,250 flops and 9,966 SLVT cells (9.9%), as before. The placement
took 2,947 s on four threads and ends at +51.4 ps, TNS 0 at SS, 94,192 um2 (77% of the core with
the slices). ``check_floorplan`` passes it (west 127, south 781, north 648; chains of 6,062,
6,062, 6,062 and 6,060 scan flops).

place-43-top (the build, ``1e7ecb1``) places the RTL with the merge's registered gate enables
and the configuration path's withdrawal of a held abort or release. Synthesis gives 99,719 cells,
24,306 flops (+56 in the merge) and 13,470 SLVT cells (13.5%). The placement took 3,822 s on four
threads, part of it beside other runs, and ends at -10.3 ps, TNS -10.3 ps at SS with ideal clocks,
one endpoint: pool 3's return queue read pointer, eleven cells from its own read pointer
(``u_scheduler.g_pool[3].u_pool.u_returns.read_pointer[0]`` to ``[3]``). The area is 94,163 um2
(77% of the core with the slices). ``check_floorplan`` passes it (west 127, south 781, north 648;
chains of 6,076, 6,076, 6,076 and 6,074 scan flops).

A trial of place-43-top's flow with the channels between the slices closed to cells from 92 to
223 um high (partial blockages at 0% during the global placement; side folder, four threads, not
committed) ended at -322.6 ps, TNS -5,752.5 ps at SS with ideal clocks: pool 1's return queue
then stretched along the strips, its worst path through six buffers with three wire stages of 162
to 175 ps (``queued[3]`` to ``u_returns.age[1]``). The pools' logic is kept where the channels
give it room; the channel trees of the tree stage and the detours of the global route take its
wires.

place-44-top (the build, ``847f46b``) is place-43-top's flow with the three partial blockages
over the south band reaching x = 325 um instead of 295 um, since the shadow's read multiplexer
had moved east of them on the mended RTL (route-9-top, runs/top-route.rst). The placement took
3,353 s on four threads and ends at +16.0 ps, TNS 0 at SS with ideal clocks, 94,172 um2 (77% of
the core with the slices). The densest 10 x 5 um tile holds 722 signal pins (place-43-top: 820),
6 tiles hold more than 700 (place-43-top: 11), none of them in the multiplexer, whose densest
tile now holds 690 (x = 240 to 250 um, y = 20 to 25 um). ``check_floorplan`` passes it (west 127,
south 781, north 648; chains of 6,076, 6,076, 6,076 and 6,074 scan flops).

A trial beside it with the boxes reaching x = 345 um (side folder, four threads, not committed)
ended at -1,025.8 ps, TNS -118,965.5 ps at SS: the merge's buffer 3 read path then ran through
ten wire buffers of 114 to 152 ps each (``u_merge.g_buffer[3].u_buffer.read_pointer[1]`` to
``u_merge.buffer_data[64]``). It was not taken further.

Two trials of place-44-top's flow fenced each pool's named cells (567 a pool, the registers and
their own named cells) into one channel between y = 70 and 245 um during the global placement,
the fences removed before repair and legalization (``place_global_fences``; side folders, four
threads, not committed). With pools 0 to 3 in the channels at x = 1, 102, 203 and 303 um the
placement ended at -604.1 ps, TNS -53,163.6 ps with ideal clocks, 329 nets across a slice; with
pools 2 and 3 swapped, at -786.0 ps, TNS -53,463.6 ps, 367 nets across. Synthesis names the
gates without their module, so the fences held the registers and left their logic outside: pool
0's worst path ran from ``counter[3]`` in the fence to ``u_results.ahead_q[5]`` through nine wire
buffers. A fence must carry the gates too.

A third trial grew each fence over the unnamed gates: a gate joined a pool's fence when every
named or fenced cell that it shares a net of at most 12 pins with belongs to that pool, for three
steps, which gave 3,906 to 4,080 cells a fence. The registers then stood in their channels (pool
0: 560 of 567 in the west channel, pool 2: 548 in the channel at x = 203 um), but the placement
ended at -573.7 ps, TNS -144,510.5 ps with ideal clocks, and 416 nets crossed a slice: pool 0's
``counter[2]`` to ``u_results.ahead_q[1]`` still ran through wire buffers, since a channel 11 um
wide stretches a pool of some 4,000 cells over 175 um of height. The channels are no home for a
whole pool; none of the three trials was committed. On place-44-top the cells fill 44.6% of the
south strip's rows (7,982 of 17,883 um2), 47.0% of the north strip's and 31.0% of the channels';
after cts-25-top's tree and repairs, 51.4%, 54.1% and 34.6%. By area the strips can hold a pool;
their wires decide where.

A fourth trial held the pools, grown over their gates for two steps (3,477 to 3,518 cells a pool),
in soft fences in the south strip (``INCLUSIVE`` regions at x = 66 to 204 um and 326 to 372 um,
removed before repair; side folder, four threads, not committed). It ended at -423.4 ps, TNS
-37,935.6 ps with ideal clocks, with 1,275 nets across a slice; its worst path runs from
``result_ready[0]`` to the merge's ``g_port[0].count[2]`` in the north strip. The pools' links to
the merge and the slices then cross the slice row instead.

Pool placement trials on the slice's placement views
-----------------------------------------------------

The build folder of a new machine started empty, so the slice was built again (runs/routing.rst)
and, while it routed, the top's placement trials ran in side folders against views written from
the slice's placement (``3_place``, one corner a session, parasitics estimated from the
placement), four threads each, on the RTL and flow of ``adf2261`` with only the changes named.
Their figures compare with one another, not with the build's: place-44-top's flow there ends at
+32.5 ps (the build: +16.0 ps). Pool membership is read from the netlist: a pool holds its
registers and every gate whose output cone reaches only that pool's registers (3,563 to 3,640
cells, about 510 um2 a pool; the diagnostic reads these zones from the database).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - SS setup, ideal clocks
     - nets across a slice
     - note
   * - side-base
     - none (place-44-top's flow)
     - +32.5 ps, TNS 0
     - 167
     - pool 0: 2,103 of its 3,605 cells in the west channel; pool 1: 2,148 in the channel at
       x = 102 um; pool 2: 1,348 and 836 in the channels at x = 102 and 303 um; pool 3: 1,295
       and 855 in those at x = 203 and 303 um. Rows filled: south strip 44.5%, north 46.8%,
       channels 12.0 to 39.9%, nearly all of it pool cells
   * - side-fence-1
     - each pool in an ``INCLUSIVE`` region of the south strip during the global placement
       (x = 66-135, 135-204, 326-368 and 368-415 um, the strip's height)
     - -249.8 ps, TNS -9,992.1 ps
     - 1,450
     - the regions kept all other cells out: south strip 30.5%, channels 45.6 to 54.1%; worst
       path from the APB side's ``hold_write`` to ``counter_clear[1]``
   * - side-fence-2
     - side-fence-1 with the channels closed (0%, y = 60-255 um) during the global placement
     - not reached
     -
     - GPL-0305, the global placement diverged
   * - side-fence-3
     - regions of 36 x 25.8 um in the strip's upper half
     - stopped
     -
     - the global placement diverged without an error, and the first repair inserted 320,506
       buffers in 73,110 nets
   * - side-fence-4
     - side-fence-3 with the channels closed
     - not reached
     -
     - GPL-0305
   * - side-fence-5
     - side-fence-3's regions in the strip's lower half
     - stopped
     -
     - stopped with side-fence-3, its step lengths growing alike
   * - side-fence-6
     - side-fence-3 at a density of 0.66
     - not reached
     -
     - GPL-0307, divergence
   * - side-group-1, side-group-2
     - each pool moved after the first pass into a 44 x 25 um box (lower and upper half of the
       strip) and held ``FIRM`` through the timing-driven pass
     - not reached
     -
     - GPL-0305 in the timing-driven pass, as in the build's run of the same flow (place-45-top)
   * - side-move-1
     - each pool moved after the global placement into the south strip (x = 66-132, 138-204,
       326-370 and 370-414 um, the strip's height), flow of ``7166a3d``
     - -566.4 ps, TNS -205,282.0 ps
     - 208
     - pools in the south strip (channels 1.4 to 28.1%, south strip 55.6%); the worst paths are
       the APB side's ``hold_address`` and ``hold_write`` to the configuration registers, pushed
       from the strip's west end. The build's placement of the flow of ``7166a3d``
       (place-46-top) was stopped before its end at the session's end.

The tree stage on side-move-1's placement
-----------------------------------------

side-move-1's flow (``7166a3d``, the flow at ``5a5ba32``) was taken on to the tree stage in its
side folder (``cts.tcl``, eight threads) against the same placement views of the slice. The
placement ended at -565.6 ps, TNS -217,982.2 ps at SS with ideal clocks (worst path
``hold_address[11]`` to ``cfg_tenant_index[2]``, APB clock to core clock), and the tree stage
stopped at the legalization after the slices' clock feeds, as a clean checkout's ``make
signoff`` did:

::

    [INFO DPL-0034] Detailed placement failed on the following 52 instances:
    [INFO DPL-0035]  clkbuf_4_10__f_g_link\[1\].u_ingress.g_beat\[2\].entry_clk
    [INFO DPL-0035]  g_link\[1\].u_ingress.beat_data\[78\]$_DFF_P_
    ...
    [INFO DPL-0035]  u_scheduler.g_pool\[3\].u_pool.push\[62\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 649 DPL-0036

The 52 cells it could not place are link 1's ingress beat and port registers, link 3's ingress
tree buffers and pool 3's registers; the 18 of them found in the placement's database stand at
x = 359 to 365 um, y = 1 to 5 um, by the south edge inside pool 2's box (x = 326 to 370 um),
into which the move had put the pool's cells over the cells already there. The pool groups
are taken out of the flow (``07903e2``), which is place-44-top's again.
