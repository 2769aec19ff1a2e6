Clock tree of the slice
=======================

The slice's clock tree was built with ``make slice-cts`` on the placement of run place-3 (WNS +77.6 ps
with ideal clocks). The tree drives 5,788 flops, directly or through 55 clock gates (ICGx1), and the
five SRAMs. Latencies below are those of the registers' clock pins with placement parasitics, taken
after the constraints are read again with the tree built, so that the port budgets count from the
mean arrival.

First tree (cts-1)
------------------

The builder put the 55 clock gates on its macro tree and the 457 ungated flops on a register tree
behind 20 delay buffers. With the SRAMs fed four levels above the leaf nearest to their clock pins,
their buffers sat at the pins and drew long wires from the top of the register tree:

::

    SS registers 5788 latency min 301.1 mean 318.0 max 346.6 skew 45.5
    SS port registers 180 from the mean -0.1 to 26.7
    SS hold wns -77.0 tns -12947.3 violating 341
    FF hold wns -55.6 tns -18368.0 violating 1950
    [INFO RSZ-0032] Inserted 5630 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most hold misses were scan shift paths. OpenSTA times the SI pin of every scan flop in the
functional mode too, and a flop on a gated branch launching into one on the late ungated branch
missed by up to 41 ps at FF (``u_metadata.g_queue[2].value[3] -> in_data_q[57]/SI``), with a leaf
buffer of the ungated tree taking 46 ps. The input ports missed by 77 ps at SS, since the input
flops sat late in the tree and the port's minimum delay of zero counts from the early arrival of
the reference register. The SRAM inputs, with their 50 ps hold time, added 89 misses at FF.

Trials on the same placement, before repair
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - skew SS / FF (ps)
     - port registers from the mean, SS (ps)
     - hold misses FF (SI, D)
   * - stock, SRAMs on the builder's macro tree
     - 62.9 / 45.2
     - -2.8 to +23.9
     - 1,426, 204 (and 89 SRAM pins)
   * - SRAMs off the tree, ``-balance_levels``
     - 40.4 / 27.2
     - -19.9 to +6.8
     - 1,658, 178
   * - SRAMs off the tree, clusters of 10 within 20 um
     - 46.9 / 41.7
     - -28.8 to +18.1
     - 1,651, 178

A tree that fed each SRAM from the level whose arrival came 40 ps before the mean hung the SRAMs'
long wires on the upper levels and delayed the registers below them (skew 65.2 ps, port registers
+19.3 to +44.6 ps from the mean at SS, beyond the 30 ps of the clock check); it was stopped.

Fix (cts-4)
-----------

The tree is built with ``-balance_levels``, and each SRAM gets a BUFx8 beside the plain leaf buffer
nearest to its clock pin, fed from the same net, so that the upper levels keep their loads. The
hold margin is 8 ps, the hold delay cells HB1xp67 to HB4xp67 (barred from synthesis) are allowed
for hold repair only, and the repair may add buffers up to half the instance count:

::

    SS registers 5788 latency min 292.2 mean 314.3 max 330.1 skew 37.9
    SS port registers 180 from the mean -17.4 to 8.8
    FF registers 5788 latency min 172.5 mean 187.2 max 199.6 skew 27.2
    FF port registers 180 from the mean -11.8 to 10.5
    [INFO RSZ-0046] Found 4424 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6248 hold buffers.
    Design area 10669 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - hold buffers
     - area (um2)
   * - cts-1
     - -22.4 before repair
     - -77.0 / -55.6 before repair
     - 5,630, stopped
     - not reached
   * - cts-4
     - +9.1
     - +18.2 / +4.7
     - 6,248
     - 10,669 at 58%

The two SRAMs of the north banks hang on leaves far from their pins and are clocked 48 and 57 ps
after the mean at SS, which the hold repair covered at their inputs. The report's first lines of
``4_cts_timing.txt`` in this run took the setup slack of the first path group (the reset's
``set_max_delay``, +408.9 ps) instead of the worst; the path listing gives +9.1 ps for core_clk,
and the report was corrected for the later stages.
