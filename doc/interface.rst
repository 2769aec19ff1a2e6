========================
Eucalyptus-CRE interface
========================

This document specifies what is seen at the ports and registers of ``cre_top`` and ``cre_slice``.
The engine takes contributions of 64 bytes on four contribution links, adds the contributions of
each chunk in a slot, and sends each sum on one of four result links. A scheduler port grants the
slots, and an APB port on its own clock holds the configuration. The operation behind the ports is
described in the specification.

All ports of the core domain are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready pair happens at a clock edge at which both are 1. Bit numbering is little-endian, and a
field written [h:l] of a bus is counted from the bus's bit 0.


Top ports
=========

The top has no parameters. Its slices are built with ``LANES`` = 2 FP32 adder lanes (see Slice
ports). Every port is driven from or captured by a flop next to its pin, except ``result_ready``,
which drives the load enable of the result port registers (see Result links).

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 10 7 44

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``contrib_valid``
     - in
     - 4
     - ``clk``
     - south
     - beat valid, bit i for link i
   * - ``contrib_ready``
     - out
     - 4
     - ``clk``
     - south
     - beat ready, bit i for link i
   * - ``contrib_data``
     - in
     - 512
     - ``clk``
     - south
     - beat data, ``[128*i +: 128]`` for link i
   * - ``contrib_header``
     - in
     - 128
     - ``clk``
     - south
     - contribution header, ``[32*i +: 32]`` for link i
   * - ``result_valid``
     - out
     - 4
     - ``clk``
     - north
     - result beat valid, bit i for link i
   * - ``result_ready``
     - in
     - 4
     - ``clk``
     - north
     - result beat ready, bit i for link i
   * - ``result_data``
     - out
     - 512
     - ``clk``
     - north
     - result beat data, ``[128*i +: 128]`` for link i
   * - ``result_header``
     - out
     - 128
     - ``clk``
     - north
     - result header, ``[32*i +: 32]`` for link i
   * - ``sched_req_valid``
     - in
     - 4
     - ``clk``
     - south
     - request valid, bit i for lane i
   * - ``sched_req_ready``
     - out
     - 1
     - ``clk``
     - south
     - ready for all four lanes
   * - ``sched_req_tenant``
     - in
     - 20
     - ``clk``
     - south
     - tenant, ``[5*i +: 5]`` for lane i
   * - ``sched_req_collective``
     - in
     - 32
     - ``clk``
     - south
     - collective, ``[8*i +: 8]`` for lane i
   * - ``sched_gnt_valid``
     - out
     - 4
     - ``clk``
     - south
     - answer valid, bit i for lane i
   * - ``sched_gnt_status``
     - out
     - 8
     - ``clk``
     - south
     - answer status, ``[2*i +: 2]`` for lane i
   * - ``sched_gnt_handle``
     - out
     - 64
     - ``clk``
     - south
     - granted handle, ``[16*i +: 16]`` for lane i
   * - ``apb_pclk``
     - in
     - 1
     -
     - west
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - west
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - west
     - access refused
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan modes
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - 1 while shifting
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - west
     - chain outputs, 0 in the RTL

Contribution links
------------------

A contribution is four beats sent in order, beat 0 to beat 3, on one link. The sender keeps
``contrib_valid[i]`` high from beat 0 until beat 3 has transferred, so the beats of one contribution
are separated only by cycles in which ``contrib_ready[i]`` is 0. Every beat carries the same header
apart from its beat field, which counts 0 to 3. Beat k holds elements 4k to 4k + 3 (FP32, element j
of the beat at bits ``[32*j +: 32]``) or elements 8k to 8k + 7 (BF16, element j at ``[16*j +: 16]``).

``contrib_ready[i]`` comes from a flop and does not depend on ``contrib_valid[i]``. It may fall in any
cycle, and a beat that has transferred is never refused. A contribution may be sent on any link,
and the header's slice field selects the slice. The engine frames contributions by the header's
beat field, and a beat whose number is not the one expected next on its link is accepted and
discarded.

Result links
------------

A result beat transfers on link i at an edge where ``result_valid[i]`` and ``result_ready[i]`` are both
1. ``result_valid[i]``, ``result_data`` and ``result_header`` come from flops and do not depend on
``result_ready[i]`` in the same cycle. Once ``result_valid[i]`` is 1 it stays 1, with data and header
unchanged, until the beat transfers. ``result_ready[i]`` may change in any cycle and may depend on
``result_valid[i]``. A link sends one beat per cycle while ``result_ready[i]`` stays 1.

A result is four beats, beat 0 to beat 3, on one link. Once a beat of a result has transferred, the
next beat of the same result is valid in the next cycle, so the beats of a result leave at
consecutive edges at which ``result_ready[i]`` is 1. Beat k holds the elements of beat k of the chunk in the layout of the contribution links. Results of
different chunks may leave in any order and on any link, and the header's slice field names the
slice that produced the result.

Scheduler
---------

A request on lane i transfers at an edge where ``sched_req_valid[i]`` and ``sched_req_ready`` are both
1. ``sched_req_ready`` is 1 while the core is ready and 0 otherwise. Each request that transfers at
edge n gets exactly one answer on lane i, in the cycle that begins at edge n + 3. In that cycle
``sched_gnt_valid[i]`` is 1 and ``sched_gnt_status[2*i +: 2]`` and ``sched_gnt_handle[16*i +: 16]`` hold
the answer. The handle is 0 unless the request is granted.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - status
     - name
     - meaning
   * - 0
     - granted
     - a slot is opened for the request's tenant and its handle is returned
   * - 1
     - deficit
     - the collective is enabled, the tenant is below its quota, the slice is eligible and no lane
       ahead took the same slice or tenant, but the tenant's deficit is not positive
   * - 2
     - busy
     - the tenant is at its quota, the pool has no free slot in its prefetch buffer that can be
       granted yet (see Contention and ordering), the slice or the tenant was granted in the previous
       cycle, or a lane ahead in this cycle's order took the same slice or tenant
   * - 3
     - disabled
     - the collective is not enabled

When several reasons hold, status 3 is given before 2, and 2 before 1. The request's tenant is the
one charged, counted against its quota, and recorded at the open. The engine does not compare it
with the collective's tenant in the table (see Contention and ordering).

Every request that transfers is answered, including requests to the same tenant or slice in one
cycle. At most one lane per tenant and at most one lane per slice is granted in a cycle, and a
tenant or slice granted in one cycle is refused as busy in the next. Among lanes that conflict, the
first in a rotating order wins, and each lane comes first in one cycle out of four.

APB port
--------

The APB port follows APB3 with wait states (``apb_pready``) and errors (``apb_pslverr``). An access
ends in the access-phase cycle in which ``apb_pready`` is 1. ``apb_prdata`` is valid in that cycle of a
read, is 0 for accesses that end with an error, and undefined for writes. An address whose bits [1:0]
are not 0 is not in the register map.

An access to a core register crosses to the core clock and back. At the rated clocks (943 ps and
10 ns) every such access other than one to the table, the bitmap, ``ABORT`` and ``RELEASE`` takes
exactly 5 wait states, whatever the phase between the clocks. An access to the table or bitmap can
wait for the lookup turn, and one to ``ABORT`` or ``RELEASE`` for the issue of its command, so the
requester must accept any number. The ``STATUS`` register is held in the APB domain and answers
without a crossing, with 2 wait states.

An access ends with ``apb_pslverr`` = 1, no effect and read data 0 when its address is not in the
register map, or when it is an access to a core register while the core is not ready. The APB side
knows the core is not ready from a synchronized copy of ``core_ready``, and it also ends an access that
is waiting for the core as soon as that copy reads 0.

Test ports
----------

``test_mode`` is 0 in functional operation and 1 in the scan modes, where it also connects each reset
pin straight to the reset of its domain. ``scan_en`` is 1 while the chains shift. There are twenty
chains: top chains 0 to 3 on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the four chains of slice i on
``scan_in[4+4*i +: 4]`` and ``scan_out[4+4*i +: 4]``.


Register map
============

Registers are 32 bits wide at byte addresses. Bits not listed read 0 and are ignored on write. A
write to a read-only register is ignored and ends without an error, and a read of ``ABORT`` or
``RELEASE`` returns 0.
Every register except ``STATUS`` is in the core domain and is cleared by the core reset. Index c runs
over collectives 0 to 255, t over tenants 0 to 31 and p over pools 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - content
   * - 0x000 + 8c
     - ``BITMAP_LO[c]``
     - rw
     - participants 31 to 0 of collective c. A write goes to a staging register, a read returns the
       SRAM word.
   * - 0x004 + 8c
     - ``BITMAP_HI[c]``
     - rw
     - participants 63 to 32. A write writes the SRAM word {written value, staging register}.
   * - 0x800 + 4c
     - ``COLL[c]``
     - rw
     - [0] enable, [2:1] pool, [3] format (0 FP32, 1 BF16), [8:4] tenant, [15:9] P
   * - 0xC00 + 16t
     - ``QUOTA[t]``
     - rw
     - [8:0] slot quota of tenant t
   * - 0xC04 + 16t
     - ``QUANTUM[t]``
     - rw
     - [9:0] deficit quantum of tenant t
   * - 0xC08 + 16t
     - ``OPEN[t]``
     - ro
     - [8:0] slots open for tenant t
   * - 0xC0C + 16t
     - ``DEFICIT[t]``
     - ro
     - [11:0] deficit of tenant t, two's complement, not sign-extended
   * - 0xE00
     - ``CNT_NONMEMBER``
     - rc
     - [15:0] contributions from non-members
   * - 0xE04
     - ``CNT_CLOSED``
     - rc
     - [15:0] drop events of code 1
   * - 0xE08
     - ``CNT_EPOCH``
     - rc
     - [15:0] drop events of code 2
   * - 0xE0C
     - ``CNT_TENANT``
     - rc
     - [15:0] drop events of code 3
   * - 0xE10
     - ``CNT_ABORT_CLOSED``
     - rc
     - [15:0] events of code 4
   * - 0xE14
     - ``CNT_RELEASE_NOT_HELD``
     - rc
     - [15:0] events of code 5
   * - 0xE40 + 4p
     - ``FREE[p]``
     - ro
     - [8:0] free slots of pool p
   * - 0xF00
     - ``ABORT``
     - wo
     - [7:0] slot, [9:8] slice, [15:10] epoch, the fields of the chunk's handle. A write issues an
       abort command for that chunk.
   * - 0xF04
     - ``STATUS``
     - ro
     - [0] core ready
   * - 0xF08
     - ``RELEASE``
     - wo
     - [7:0] slot, [9:8] slice, [15:10] epoch, the fields of the aborted chunk's handle. A write
       issues a release command for that chunk.

The counters (rc) count up to 0xFFFF and stay there. Any write to a counter clears it, whatever
the data. Events in the cycle of the clear are kept and counted after it.

Collective configuration
------------------------

``COLL[c]`` and the bitmap words are held in SRAM, and ``COLL[c]`` also in a flop shadow of the enable,
pool and format bits that the request path reads. A write to ``COLL[c]`` updates both in the same
cycle. P must be 1 to 64. A chunk of a collective whose P is 0 or above 64 never completes, and its
slot must be freed with an abort and a release.

A bitmap word is written with two accesses, ``BITMAP_LO[c]`` and then ``BITMAP_HI[c]``. The staging
register is shared by all collectives, so a write to ``BITMAP_HI[c]`` takes the low half from the last
write to any ``BITMAP_LO``. After a core reset the staged low half is undefined until ``BITMAP_LO`` is
written. Bit n of the 64-bit word is 1 when participant n is a member.

Tenant configuration
--------------------

A grant needs the tenant's open count below ``QUOTA[t]``, which is compared as written and is
meaningful up to 256. ``QUANTUM[t]`` is 0 to 1023.

A refill adds every tenant's quantum to its deficit and never raises a deficit above the quantum.
It follows a decision that granted nothing and refused a request for deficit alone, when either no
active tenant has a positive deficit or the refused request's pool has no open slot (``FREE[p]``
reads 256). The pool is judged as it stood two cycles before the decision, with the grants decided
up to three cycles before it and the returns that arrived up to two cycles before it. A tenant is
active from its grant until 1024 to 2048 cycles after its last grant. A
refill never follows another in the next cycle. An idle tenant's deficit is refilled like any
other, so it holds at most one quantum when the tenant returns.

After a core reset quota, quantum and deficit are 0, so a tenant is refused as busy until its quota
is written, and as deficit until its quantum is written and one refill has happened.

``FREE[p]`` counts the slots of pool p that are not open, held or on their way back, which is 256
minus the slots granted and not yet returned. It reads 256 for every pool once the core is ready.
``OPEN[t]`` counts the same slots for the tenant recorded at their open, so a held slot still takes
one of its tenant's quota.

Abort and release
-----------------

A chunk that cannot complete is ended in two steps, each naming the chunk by the slot, slice and
epoch of its handle. A write to ``ABORT`` asks for an abort of that chunk. The slice closes the slot
if it is open with the given epoch, whatever its tenant, and holds it. A held slot stays out of its
pool and keeps one quota of the tenant recorded at the open, and every contribution that reaches it
is dropped as to a closed slot (event 1). Once ingress has discarded every contribution that
carries the aborted handle, software writes the same handle to ``RELEASE``. The slice then returns
the slot to its pool if it is held with the given epoch, which releases the quota. The slot can be
granted again only after the release, so no late contribution of the aborted chunk can meet a
reissue of its handle while it is held.

An abort that finds the slot closed, held ones included, or open with another epoch changes
nothing and raises event 4 (``CNT_ABORT_CLOSED``). A release that finds the slot not held, or held
with another epoch, changes nothing and raises event 5 (``CNT_RELEASE_NOT_HELD``). A chunk that has
completed, or been aborted and released, may have its slot granted again before an abort or
release written for it reaches the slice. The command then finds the next chunk's epoch and leaves
that chunk alone. Epoch 0 is never issued, so a command with epoch 0 acts on no chunk.

Each access ends when its command is issued to the slice. That takes several core cycles while
commands to that slice are spaced out, and lasts while a release to that slice is outstanding (see
Commands), which can be as long as egress holds the result links. An APB reset in that wait
withdraws the command (see APB reset alone). An abort followed at once by a release of the same chunk is
served in that order, and the slot is held and then returned.


Formats
=======

Handle
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - epoch, 1 to 63 (0 is never issued)
   * - [13:6]
     - slot
   * - [15:14]
     - slice

Contribution header
-------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - beat
   * - [7:2]
     - participant
   * - [13:8]
     - epoch
   * - [21:14]
     - slot
   * - [23:22]
     - slice
   * - [31:24]
     - collective

Bits [23:8] are the handle.

Result header
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - beat
   * - [2]
     - format, 0 FP32 and 1 BF16
   * - [7:3]
     - 0
   * - [13:8]
     - epoch
   * - [21:14]
     - slot
   * - [23:22]
     - slice
   * - [31:24]
     - collective

The epoch, slot, collective and format are those of the contribution that completed the chunk.

Element formats
---------------

FP32 and BF16 follow IEEE 754 binary32 and the upper half of binary32. The addition is specified in
the specification, Arithmetic. In short, subnormal inputs and results are flushed to zero of the
same sign, rounding is to nearest even, every NaN result is the quiet NaN 0x7FC00000 (FP32) or 0x7FC0
(BF16), and a BF16 sum is rounded from the FP32 sum of the two widened values.

Crossbar tag
------------

The tag travels with every beat from the top to a slice on ``in_tag``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - beats
   * - [1:0]
     - beat
     - every beat
   * - [9:2]
     - slot
     - every beat
   * - [15:10]
     - epoch
     - every beat
   * - [20:16]
     - tenant
     - every beat
   * - [21]
     - format, 0 FP32 and 1 BF16
     - every beat
   * - [28:22]
     - P, 1 to 64
     - beat 0
   * - [31:29]
     - 0
     - beat 0
   * - [29:22]
     - collective
     - beat 1
   * - [31:30]
     - 0
     - beat 1
   * - [31:22]
     - 0
     - beats 2 and 3

The tenant, format and P come from the collective table, the slot and epoch from the header.

Collective table and metadata words
-----------------------------------

These words are internal, but the register contents and the drop events follow from them.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - collective table (256x64)
     - [0], [2:1], [3], [8:4], [15:9], [63:16]
     - enable, pool, format, tenant, P, 0
   * - participant bitmap (256x64)
     - [n]
     - participant n is a member
   * - slot metadata (256x32)
     - [0], [5:1], [11:6], [18:12], [25:19], [26], [27], [31:28]
     - open, tenant, epoch, arrivals (0 to 64), P, format, held, 0


Slice ports
===========

``cre_slice`` has the parameter ``LANES``, the number of FP32 adder lanes, which may be 2 or 4 and is
2 (its default) in the block. Elaboration stops with an error for any other value. Its ports are listed below. Every input is captured by a flop at the
slice pin and every output is driven by a flop. The top registers both sides of every port, so
there are two register stages in each direction between a slice and the logic of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 62

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset from the top's core synchronizer, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - the slice's four chains, ``scan_out`` 0 in the RTL
   * - ``in_valid``
     - in
     - 1
     - south
     - crossbar beat valid
   * - ``in_data``
     - in
     - 128
     - south
     - beat data, layout of the contribution links
   * - ``in_tag``
     - in
     - 32
     - south
     - crossbar tag
   * - ``in_ready``
     - out
     - 1
     - south
     - flow control, four-transfer rule with five places
   * - ``cmd_valid``
     - in
     - 1
     - south
     - command valid
   * - ``cmd_code``
     - in
     - 2
     - south
     - 0 open, 1 abort, 2 release (3 is not sent and acts as a release)
   * - ``cmd_slot``
     - in
     - 8
     - south
     - slot
   * - ``cmd_epoch``
     - in
     - 6
     - south
     - epoch of an open, or of the chunk that an abort or release names
   * - ``cmd_tenant``
     - in
     - 5
     - south
     - tenant of an open
   * - ``free_valid``
     - out
     - 1
     - south
     - slot return valid
   * - ``free_slot``
     - out
     - 8
     - south
     - returned slot
   * - ``free_tenant``
     - out
     - 5
     - south
     - tenant recorded at the slot's open
   * - ``free_ready``
     - in
     - 1
     - south
     - flow control, four-transfer rule with five places
   * - ``event_valid``
     - out
     - 1
     - south
     - one event per dropped contribution, and per abort or release that finds no chunk to act on
   * - ``event_code``
     - out
     - 3
     - south
     - event code
   * - ``out_valid``
     - out
     - 1
     - north
     - result beat valid
   * - ``out_data``
     - out
     - 128
     - north
     - result beat data
   * - ``out_header``
     - out
     - 32
     - north
     - result header with [23:22] = 0
   * - ``out_ready``
     - in
     - 1
     - north
     - flow control, four-transfer rule

Four-transfer rule
------------------

The crossbar word (``in_*``), the slot return (``free_*``) and the result (``out_*``) use one rule. The
receiver takes every transfer whose valid is 1 at its input flop. Its ready comes from a flop and is
1 only while its buffer has room for every transfer that can still arrive. The sender sends only in
cycles in which its registered copy of ready is 1. The loop through the two register stages each
way is four cycles, so four places cover the transfers in flight of ``out_*``. The crossbar adds a
wire stage on the way to the slice, so ``in_*`` has five transfers in flight, and the slice's
``in_ready`` is 1 only while the input FIFO's next occupancy is at most 7 of its 12 beats. The top's
``free_ready`` is 1 only while the pool can take five more returns (see the specification, Slot
allocator). A sender that follows the rule is unaffected.

The top sends a contribution's four beats to a slice in consecutive cycles unless its copy of
``in_ready`` falls. A slice sends the beats of a result in order, each as its adders produce it. Once
the slice's ``out_ready`` or ``free_ready`` pin is 0, the slice sends on that channel in that cycle and
the next at most.

Commands
--------

A command is one cycle with ``cmd_valid`` = 1. There is no ready. An open (``cmd_code`` = 0) opens
``cmd_slot`` for ``cmd_tenant`` with ``cmd_epoch`` and no arrivals. An abort (``cmd_code`` = 1) and a
release (``cmd_code`` = 2) name the chunk by ``cmd_slot`` and ``cmd_epoch`` and act as described
under Abort and release. Commands take effect in the order sent. The top sends an open only for a
slot that its pool holds as free, and sends no command while the core is not ready.

An abort is outstanding only until it is sent. A release is outstanding from the cycle in which it
is sent until its slot return leaves the slice (``free_valid`` with its ``free_slot``) or its event 5
is raised (``event_valid`` with ``event_code`` 5). The top sends at most one command to a slice in any
two consecutive cycles and has at most one abort or release outstanding per slice. The slice keeps
one place of its slot-return FIFO for the outstanding release, so a release never waits for
``free_ready``, and under these two rules the queue of four commands never overflows, whatever
``free_ready`` does. The top keeps the second rule by holding an abort or a release for a slice from
the issue of a release to that slice until a return of the release's slot or an event 5 from that
slice has reached it.

Slot return and events
----------------------

The slice returns {``free_slot``, ``free_tenant``} once for each completed chunk and once for each
release that finds its chunk held. ``event_valid`` is 1 for one cycle for each event, with no flow control, and the top
counts every event.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - event
   * - 1
     - contribution dropped because its slot is closed
   * - 2
     - contribution dropped because its slot is open with another epoch
   * - 3
     - contribution dropped because its slot is open with its epoch but another tenant
   * - 4
     - abort that finds its slot not open with the command's epoch
   * - 5
     - release that finds its slot not held with the command's epoch

Rates
-----

A slice adds ``LANES`` elements per cycle, so it accepts one FP32 beat every 4 / ``LANES`` cycles
and one BF16 beat every 8 / ``LANES`` cycles. The block takes four times a slice's rate when the four
slices are busy. A collective belongs to one pool and runs at most at one slice's rate. The table
gives the rates in beats per cycle, with the figures measured in simulation over a fixed window,
which can come out slightly above the limit.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - format
     - slice limit
     - slice measured
     - block limit
   * - 2
     - FP32
     - 0.5
     - 0.5017
     - 2
   * - 2
     - BF16
     - 0.25
     - 0.2512
     - 1
   * - 4
     - FP32
     - 1
     - 1.0000
     - 4
   * - 4
     - BF16
     - 0.5
     - 0.5017
     - 2

Through the whole block, with slice i's contributions on link i, the workload (``+test=workload``)
measures 1.997 FP32 and 0.992 BF16 beats per cycle at two lanes over its window of 1,500 cycles.
The ports accept BF16 beats in bursts that follow the slices' ready, and this window ends 12 beats
short of the mean. Built at four lanes, the same run measures 4.000 FP32 and 2.003 BF16 beats per
cycle. With single-contribution FP32 chunks, each on a random link (``+test=uniform``),
head-of-line blocking in the crossbar holds the block to 1.65 FP32 beats per cycle at two lanes and
2.75 at four.


Contention and ordering
=======================

The table gives the outcome wherever requests can meet on one address or resource. Cycle figures
of the scheduler and the slice pipeline are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two contributions to one slot
     - They start in the slice one after the other. Any two starts in a slice are at least 4s cycles
       apart, where s is the first contribution's number of passes per beat. The second reads the
       metadata word written by the first, and reads each bank after the first's write-back to it or
       takes that write-back's value through the bypass. Both are counted in the arrivals and the sum
       is formed in start order. Contributions to one slice from different links start in the order
       of the slice input's round robin, which the interface leaves free, so the rounding of the sum
       may differ between runs.
   * - a read and a write-back in one bank
     - The write-back is never delayed. A contribution whose read would meet a write-back in the
       same bank and cycle does not start, and starts in a later cycle in which none of its four
       reads meets one. Once started, its beats read without a stall.
   * - the scrubber against a first contribution
     - The scrubber writes a bank only in a cycle in which the bank is neither read nor written. A
       first contribution clears its slot's dirty bit two cycles after its metadata read, before its
       first write-back, and the scrubber writes the slot no more. Any scrub write to the slot
       therefore lands before the first contribution's write-backs, and the chunk starts from the
       first contribution's data.
   * - a pending dirty mark against a reissued slot
     - A completed slot is marked dirty some cycles after its return, and an aborted slot some
       cycles after its abort. When the slot is granted again and its next first contribution comes before the mark, that contribution
       cancels the mark, and the new chunk's data is kept.
   * - a command against a contribution to the same slot
     - A contribution does not start while a command for its slot is in the slice's command input
       flop, in its queue or being served, so it is judged against the slot as the command leaves
       it. A command is not served while a contribution to its slot is between its metadata read
       and write. Contributions to other slots are not held back, and contributions go ahead of
       commands at the metadata port. An open is always queued before the first contribution that
       carries its handle can reach the slice.
   * - an abort against a contribution in flight to the same slot
     - A contribution that started before the abort is judged on the slot as it was, and the abort
       then reads the word that contribution wrote. A contribution that starts after the abort
       finds the slot held and is dropped with event 1. If the earlier contribution completed the
       chunk, its result is sent and the slot returned, the abort raises event 4, and the release
       that follows raises event 5. This holds also when the slot has been granted to another
       chunk before the abort reaches the slice, which then goes on undisturbed. Otherwise the slot
       is held and the release returns it. The slot is returned exactly once.
   * - an abort or a release against a free slot or a slot being opened
     - Commands to a slice take effect in order. An abort that reaches the slice before the slot's
       open raises event 4 and the open then proceeds. An abort after the open closes and holds the
       slot when it names the opened chunk's epoch. A release of a free or open slot raises event 5
       and changes nothing. An abort or release raised in cycle a holds its slice out of arbitration
       in cycles a + 1 to a + 4. It is raised once the APB write has reached the core and no release
       to its slice is outstanding.
   * - four requests for one tenant or one slice in a cycle
     - At most one is granted, the first in the cycle's rotating lane order that meets every
       condition. The others are answered busy, or disabled when their collective is not enabled.
       The granted tenant and slice are refused as busy in the next cycle.
   * - a grant and a slot return for one pool, or a return and a refill, in one cycle
     - All take effect. A completed slot can be granted again at the earliest by the decision 23
       cycles (22 at four lanes) after the completing contribution's last beat transfers at the
       contribution port, and a released slot 44 cycles after the release command is issued, which
       is after the ``RELEASE`` access ends. Both wait longer while the slice's results wait for
       room in the merge (see the specification, Request path).
   * - a grant and a quota release for one tenant in one cycle
     - Both take effect. The release counts from the decision in cycle x + 2 for a return that
       reaches the scheduler in cycle x.
   * - a lookup charge and a grant charge for one tenant in one cycle
     - Both are charged. A lookup charge in cycle x counts from the decision in x + 2. Several
       returns of one tenant from different slices in one cycle each release one quota.
   * - a lookup charge in a cycle with a refill
     - Both take effect. The refill is applied first, and the charge is then taken from the
       refilled deficit, so the deficit after that cycle is the smaller of deficit plus quantum and
       quantum, less the charge, saturated at -2048. A refill counts from the third decision after
       the one that caused it.
   * - an APB write to a collective in traffic
     - The SRAM word and the shadow change in one cycle w. Requests registered at the end of cycle w
       or later use the new enable, pool and format, and earlier ones the old. Contributions looked
       up before the write use the old tenant, P and format, and later ones the new. An open chunk
       keeps the tenant of its open and the P of its first contribution, so changing enable, pool
       or P lets it finish. If the tenant changes, the chunk's later contributions are dropped with
       event 3 and the slot must be aborted. A format change is a software error (see Limits).
   * - an APB access to the table or bitmap against lookups
     - The access takes one cycle of the SRAM port, and the link whose turn it was waits for its
       next turn, four cycles later.
   * - an APB write to ``QUOTA`` or ``QUANTUM`` in traffic
     - A quota written in cycle w counts from the decision in w + 2. Lowering a quota below the open
       count closes no slot and refuses new requests as busy until enough slots return. A new
       quantum applies at the next refill.
   * - two APB aborts or releases
     - The second access waits until the command of the first has been issued. When the first is a
       release and the second is for the same slice, the second command also waits until the
       release is no longer outstanding (see Commands). An APB reset during that wait withdraws the
       second command, which is then never issued.
   * - an event and a counter clear in one cycle
     - The clear keeps the events of that cycle, and the counter afterwards holds their number.
   * - results of several slices for the result links
     - Each link takes whole results, round robin over the slices with a result waiting, and only
       when it has room for all four beats. A link whose ``result_ready`` stays 0 takes at most two
       results, and the other links go on carrying the results of every slice. The order of results
       from different slices is free.
   * - two results with the same header
     - Never in the block at once. A slot is granted again only once the result of its last chunk
       has reached the merge or has left, and then with an epoch that no result of the slot still in
       the block holds. The epochs of a pool's grants therefore rise by one except where such a
       result holds the next value, and one grant skips at most ten.


Resets
======

The engine has two resets, ``rst_n`` for the core domain and ``apb_presetn`` for the APB domain. Either
may be asserted at any time, alone or overlapping the other, and each is asserted asynchronously and
released through a two-flop synchronizer in its own domain.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - One edge with the reset asserted clears every core flop of both levels, because the
       synchronizers of the top and of each slice assert at once and every other flop resets
       synchronously. The core half of the configuration handshake is cleared with them. An SRAM
       access issued at that edge completes in the macro, and the sweeps after the release remove its
       effect. Sixteen cycles give a wide margin over that one edge.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles, with ``apb_pclk`` running
     - One edge clears the APB half of the handshake and lowers ``req``. The core half sees ``req`` low
       within four ``clk`` cycles (3.8 ns). It then withdraws at once an abort or a release that it
       still holds behind a release outstanding to its slice (see Commands). Any other access that
       it has taken, an abort or release already passed to the scheduler included, is done within
       seven more cycles. ``ack`` is therefore low for good within eleven cycles (10.4 ns) of
       the fall of ``req``, whatever egress does. The APB side's synchronizers of ``ack`` and
       ``core_ready`` are not reset and keep sampling, so they hold settled values when the reset is
       released. Four cycles (40 ns) cover this with margin. ``clk`` must run, or ``rst_n`` be low,
       during an APB reset.

The synchronizers add two cycles of their own clock to each release. A slice's reset is released
two ``clk`` cycles after the top's. In ``test_mode`` the synchronizers are bypassed and each reset
follows its pin.

Core reset alone
----------------

A core reset loses all core state: the collective table, bitmap, quotas, quanta, deficits, open
counts, counters, free lists and epoch counters, every open and every held slot, and everything in
flight. A release after the reset finds its slot free and raises event 5. After
the release the slices write every metadata word closed with epoch 0 and the top writes zero to every
word of the collective table and bitmap, all in 256 cycles. ``core_ready`` rises when every sweep has
ended. The free lists start from the never-used counters and the epoch counters restart at 1, so
the handles granted after the reset repeat those granted before it.

Handles granted before a core reset are void, and ingress must discard them (see Limits). A
contribution that still carries one is dropped and counted only when its {slot, epoch, tenant}
differs from that of every open chunk. One that meets its handle reissued to the same tenant is
added to the new chunk.

The APB side is not reset. An APB access in flight when the core reset is asserted either completes
before the reset takes effect or ends with ``apb_pslverr``. Its effect on core state is lost either way.
The sweeps keep ``core_ready`` low for at least 256 cycles (241 ns), far longer than the two
``apb_pclk`` cycles (20 ns) in which the APB side sees it fall, so no access can reach the core after a
reset that the APB side has not seen.

APB reset alone
---------------

An APB reset returns the APB half of the handshake to idle. The core half completes the access in
flight or never starts it, and performs a write at most once. An abort or a release whose command
the core half has already passed to the scheduler is issued within a few cycles. One that the core
half still holds behind a release outstanding to its slice (see Commands) is withdrawn and never
issued, however long egress holds the results. Software that cannot tell which of the two happened
may write the command again, because an abort or a release that repeats one already issued changes
nothing and raises event 4 or 5.

The APB side's copies of ``ack`` and ``core_ready`` follow the core through the reset, so an access
that starts at once after it finds the core as it is. It gets its own response, with the wait
states of an access at any other time: a read returns the register's value and a write takes
effect. All core state and traffic are unaffected, and so are the collective table, bitmap, quotas,
quanta and counters.

Ports during and after a reset
------------------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - behaviour
   * - ``contrib_ready``, ``sched_req_ready``
     - 0 from the first ``clk`` edge after ``rst_n`` falls until the sweeps have ended, at least 256
       cycles after the release. A beat or request that transfers at the edge where the reset takes
       effect is lost.
   * - ``result_valid``, ``sched_gnt_valid``
     - 0 from the first ``clk`` edge after ``rst_n`` falls. Results and answers in flight are lost.
   * - APB, core register, core in reset or sweeping
     - The access ends with ``apb_pslverr`` = 1, no effect and read data 0. ``STATUS`` reads 0.
   * - APB, during the APB reset
     - ``apb_pready`` and ``apb_pslverr`` are 0 from the first ``apb_pclk`` edge after ``apb_presetn``
       falls, and no access is taken. An access that starts in the
       first cycles after ``apb_presetn`` rises is held with ``apb_pready`` = 0 until the APB
       synchronizer releases, two ``apb_pclk`` edges after the rise, and is then served.
   * - slice ``in_ready``
     - 0 in reset and until the slice's metadata sweep ends.
   * - slice ``out_valid``, ``free_valid``, ``event_valid``
     - 0 from the first ``clk`` edge of the slice's reset.
   * - slice commands
     - The top sends none while the core is not ready.

The first transfer after a reset needs nothing special. A beat or request presented in the first
cycle in which its ready is 1 is taken, and an APB access that starts in the first cycle after
``STATUS`` reads 1 is served normally. After a core reset each tenant is refused as deficit once before
its first grant (see Tenant configuration).


Limits
======

The engine tells the chunks of a slot apart only by epoch and tenant. It cannot detect the four
cases below, and the rules that keep them out belong to ingress and software.

A contribution held back while its pool makes 62 further grants, or fewer when grants have skipped
epochs (see Contention and ordering), can meet its {slot, epoch} reissued by the next grant. If the
new chunk has the same tenant, the contribution is accepted into it. A contribution must therefore
never be sent after its chunk has completed. An aborted slot is held until software releases it, so
the late contributions of an aborted chunk are dropped for as long as the slot is held, however many
grants its pool makes. A release written while ingress can still send one of them reopens this case.

An abort or a release names its chunk by slot and epoch, not by tenant. One that reaches the slice
after its chunk has ended and its pool has made 62 further grants can meet the same {slot, epoch}
reissued to another chunk of any tenant, and act on that chunk. A pool needs at least 126 cycles
(119 ns) for 62 grants. Software must therefore write ``ABORT`` only for a chunk that it holds to be
stuck, not for one that may have ended long before.

A core reset restarts every epoch counter at 1, so the first grants after the reset repeat handles
granted before it. A contribution with a pre-reset handle that meets the same handle reissued to
the same tenant is accepted. Ingress must discard every handle granted before a core reset, with
every contribution that carries one.

The slice adds and spaces each contribution in the format of its tag, and keeps the tenant of the
open. A change of a collective's format or tenant while it has open chunks therefore mixes formats
in one sum or drops the later contributions. Software must not make either change under open
chunks.


Rules for the sender
====================

The engine relies on the following rules, which ingress and the configuring software must keep.

- Handles granted before a core reset are void and must be discarded by ingress.
- A contribution is never sent after its chunk has completed. After an abort, ingress discards
  the remaining contributions of the aborted chunk, and software writes ``RELEASE`` only once none
  of them can still reach the engine.
- For full rate, slice i's contributions go on link i whenever possible. The crossbar carries the
  rest with head-of-line blocking on each link.
- Collectives must be spread over the four pools, because one collective runs at one slice's rate.
- The participant bitmap of a collective must not change while it has open chunks. A removed
  participant's contributions are dropped as non-members and the chunk must be aborted.
- The tenant and format of a collective must not change while it has open chunks.
- Each chunk receives exactly P contributions, one per member participant, four beats each, with one
  handle. A contribution beyond P finds the slot closed or reopened and is dropped.
