================================
Eucalyptus-CRE integration notes
================================

Eucalyptus-CRE is delivered as the hardened top ``cre_top``, which contains four placed copies of
the hardened slice ``cre_slice``. The block sits in one pipeline half of the switch, with the packet
buffer and the ingress scheduler to its south, the egress crossbar to its north and the
configuration bus on its west side. These notes list what the chip needs to supply and what its
software must do. The ports and registers are specified in the interface specification.


Physical view
=============

The top is 416.448 um wide and 298.08 um tall, the die of every placement since place-5-top. The
block routes signals on M2 to M7, with M7 only over the slices, and M1 holds the cells' pins. M8
and M9 carry power only, and the block's grid takes its supply on M9 at a pitch of about 40 um, so
the chip grid must reach M9 over the whole outline.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - signal pins
   * - south
     - contribution links, scheduler request and grant
     - 781 (648 and 133)
   * - north
     - result links
     - 648
   * - west
     - APB, clocks, resets, test, scan
     - 127 (83, 4 and 40)

Link i of the contribution and result buses is aligned with slice i. Every scan port is on the
west edge. From the south, the APB, reset and test pins face the south strip, followed by
``scan_in[3:0]`` and then the slices' chains (``scan_in[4]``, ``scan_out[4]`` to ``scan_in[19]``,
``scan_out[19]``) at the lower edge of the slice row. ``scan_out[3:0]`` are just above the slice
row, and ``clk`` is at the north end.

The static IR drop inside the block is budgeted at 2.0 % at the top level and 1.0 % in a slice, out
of 3 % per rail. Power at full SRAM access uses 2.0 mW per 256x128 macro, 1.2 mW per 256x64 and
0.8 mW per 256x32, which is 8.8 mW in each slice and 3.2 mW at the top.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

The block is timed with 28 ps of setup uncertainty and 8 ps of hold uncertainty on each clock, and
these must cover the jitter of the clocks as delivered to the pins. The two clocks need no phase
relation in functional mode. The block crosses between them with its own synchronizers and a
request and acknowledge handshake. In shift mode both clocks must come from one tester clock,
because the APB flops head top chain 3 and the chain enters the core domain through a lockup latch.


Resets
======

``rst_n`` resets the core domain of both levels and ``apb_presetn`` the APB domain. Both are active
low, may be asserted at any time and without relation to either clock, and are released through the
block's own synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - condition
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` running
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - ``apb_pclk`` running, and ``clk`` running or ``rst_n`` low

The resets may be applied alone or together. After the core reset is released the block sweeps its
memories for 256 cycles, and the contribution and request ports become ready 265 cycles after the
release in simulation. ``STATUS[0]`` reads 1 once the APB side has seen the core ready. An APB reset
alone leaves the configuration and
traffic untouched. A core reset alone loses all configuration and voids every handle granted before
it. During scan shift ``test_mode`` connects the reset pins straight to the flops, so both must be
held high while the chains shift.


Port timing
===========

The budgets count from the mean clock arrival at the port registers inside the block. Every port is
driven from or captured by a flop next to its pin, with no logic between, except ``result_ready``,
which drives the load enable of the result port registers and the head of the link buffer behind
them. The block is timed with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay
     - output delay
     - clock
   * - contribution links
     - south
     - 425 ps
     - 425 ps
     - ``core_clk``
   * - result links
     - north
     - 470 ps
     - 470 ps
     - ``core_clk``
   * - scheduler
     - south
     - 613 ps
     - 613 ps
     - ``core_clk``
   * - APB
     - west
     - 5 ns
     - 5 ns
     - ``apb_clk``
   * - all ports in shift mode
     - all
     - 5 ns
     - 5 ns
     - the port's clock

The scheduler budgets take 65 % of the period because the ingress scheduler sits across the die.
The minimum input delay is 0 for every port. ``test_mode`` is static in each mode.

The scheduler answers every accepted request exactly three cycles after the edge at which the
request was registered. The result links are plain valid/ready links: a beat transfers at an
edge where ``result_valid`` and ``result_ready`` are both 1, and egress may hold ``result_ready`` low for
any number of cycles. The APB master must accept any number of wait states. An access to a core
register takes exactly 5 at the rated clocks, except that one to the table or bitmap can wait for the
lookup turn and one to ``ABORT`` or ``RELEASE`` lasts until its command is issued.


Software and ingress rules
==========================

Bring-up
--------

After a core reset the software waits until ``STATUS[0]`` reads 1, then writes ``QUOTA`` and
``QUANTUM`` for every tenant in use, then the bitmap of each collective (``BITMAP_LO`` followed by
``BITMAP_HI``), and last the collective's ``COLL`` word with its enable bit set. Quotas and quanta are
0 after reset, so a tenant without them is refused as busy or for deficit on every request.

Every deficit is 0 after reset, and a tenant needs a positive deficit to be granted. The first
request of each tenant is therefore refused for deficit, which triggers the refill, and the retry is
granted. The ingress scheduler must retry a request that is refused for deficit or as busy.

Traffic
-------

- The block is built with two adder lanes per slice. A slice takes one FP32 beat every two cycles
  or one BF16 beat every four, and the block four times that.
- A collective uses the slots of one pool (one slice) and runs at most at one slice's rate, so the
  collectives must be spread over the four pools for the block's full rate.
- For full rate the packet buffer keeps a queue per slice and sends slice i's contributions on link
  i whenever it can. Contributions on other links pass the crossbar with head-of-line blocking.
- Each chunk receives exactly P contributions, one per member participant, with the handle of its
  grant.
- Handles granted before a core reset are void and must be discarded, together with every
  contribution that carries one. The epoch counters restart after the reset, so the engine cannot
  tell such a contribution from one of a reissued handle.

Configuration changes
---------------------

- A collective may be disabled, moved to another pool or given a new P while it has open chunks,
  and those chunks finish as configured at their open and first contribution.
- The participant bitmap, the tenant and the format of a collective must not change while it has
  open chunks. A contribution from a participant that has been removed is dropped, and the chunk
  then cannot complete.
- A quota may be lowered at any time. Open slots stay open, and the tenant is refused as busy until
  enough of them return.

Stuck slots
-----------

A chunk that cannot complete holds its slot and one quota of its tenant until it is aborted and
released. The software writes the slot, slice and epoch of the chunk's handle to ``ABORT``. The
slice closes the slot and holds it, and drops every later contribution to it as closed. Ingress
then discards the rest of the chunk's contributions, and once none of them can still reach the
engine, the software writes the same slot, slice and epoch to ``RELEASE``. The slice returns the
slot to its pool and the quota is released. An abort of a chunk that has already completed is
harmless, also when its slot has been granted to another chunk meanwhile, and is counted in
``CNT_ABORT_CLOSED``, and the release that follows it is counted in ``CNT_RELEASE_NOT_HELD``. An
abort or release for a chunk that ended long before can meet its handle reissued (interface,
Limits).

The drop counters show contributions that arrived for a closed slot, with a stale epoch or with
another tenant, and contributions from non-members.

Residual aliasing
-----------------

A contribution that arrives after its chunk has ended is dropped as long as its {slot, epoch} has
not been issued again. Each pool's epoch counter comes round after 63 grants, which take at least
126 cycles (119 ns), or after fewer when grants skip epochs that results still in the block hold. A
straggler held while its pool's counter comes round can meet its slot reissued with the same epoch,
and when the new chunk has the same tenant it is added to that chunk. The engine cannot tell it
apart. The packet buffer must therefore never send a contribution after its chunk has completed, and
must never hold one across a core reset. An aborted chunk's slot stays held until its release, so
its late contributions are dropped until then.
