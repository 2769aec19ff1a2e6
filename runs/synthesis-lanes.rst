Synthesis and the choice of LANES
=================================

The first synthesis of each level sets the number of FP32 adder lanes per slice. The
requirements accept 2 to 4 lanes and ask for the value that brings the slice nearest 24,000 cells.
The slice supports lane counts that divide the four elements of an FP32 beat, so 2 and 4 were
synthesized. Both runs used ``make slice-synth`` (``flow/scripts/synth.tcl``, SS Liberty, RTL of
commit 1172b91) in separate build folders, with ``LANES`` given on the command line.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - flops
     - cell area (um2)
     - SLVT share
     - AOI/OAI of 5+ inputs
     - full adders
     - majority
   * - cre_slice
     - 4
     - 28,976
     - 5,861
     - 3,803
     - 15.2%
     - 19
     - 0
     - 107
   * - cre_slice
     - 2
     - 25,136
     - 5,788
     - 3,411
     - 13.7%
     - 12
     - 0
     - 75
   * - cre_top (slices as black boxes)
     - 2
     - 75,055
     - 16,837
     - 10,081
     - 6.6%
     - 13
     - 0
     - 683

``LANES`` is set to 2, the value nearest the estimate: 25,136 cells is 4.7% above 24,000,
against 20.7% at four lanes. Per-lane throughput is unchanged (the bench's workload gives 1.998
FP32 and 1.0 BF16 beats per cycle for the block, 0.999 and 0.5 per lane, against the goals 0.975
and 0.4875), so the block's rate is half that of four lanes. The cell area excludes the macros
and the clock gates, whose Liberty area Yosys does not read.

The top is 4.2 times the 18,000-cell estimate and above the 54,000 cells that the size check
allows for its planned 36,000. Its flops are 16,837, of which about 10,000 are the beat buffers
of the contribution links (four links of eight 160-bit beats) and of the merge (four slices of
eight 153-bit beats); the scheduler unit maps to about 22,500 cells on its own, mostly the tenant
state (32 tenants of quota, quantum, open count and a 12-bit deficit with charge, refill and
saturation) and the 256-entry collective shadow with four read ports. Nothing was padded or cut
to reach a figure. The size check is listed as open.

The cells banned by the kit update are counted at every synthesis: majority cells are the larger
share at the top (683), from the comparators and counters, and no full adder is used because the
adder map is empty.

Top synthesis at the RTL freeze
-------------------------------

Commit ``ec75bd5`` added a flag that only the slot channels' bench assertions read. Its message
says the netlists are unchanged; they are not. The top's synthesis (``build/cre_top/reports/
1_synth_cells.txt``) gave 84,891 cells where ``efc2e77`` and ``2964cbb`` gave 85,612, with the
same 20,823 flops. A synthesis of the current RTL with the settings of ``2964cbb`` gave 84,891
as well, so the difference comes from the RTL text, not from the placement settings changed at
``f746159``; the netlist holds no cell of the flag or of the ownership vector (searched by name), and the
mapping of the rest moved:

::

    cre_top cells 84891 flops 20823 slvt 8874 (10.5%, limit 32%) aoi_oai_5plus 56 full_adders 0 majority 411
