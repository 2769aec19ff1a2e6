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
