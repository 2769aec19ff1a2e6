=============================
Eucalyptus-CRE specification
=============================

Eucalyptus-CRE is the collective reduction engine of one pipeline half of the fabric switch.
Ingress sends contributions of 64 bytes, each carrying a slot handle that the engine granted
earlier. The engine adds the contributions of one chunk in a slot of on-chip SRAM, and when the
last participant has arrived it sends the sum to egress and frees the slot. Up to 32 tenants share
the engine, each under a slot quota and a deficit round-robin share of the adder cycles.

The block is built in ASAP7 for a 943 ps clock (1.06 GHz) at the SS corner. It has two levels. The
top, ``cre_top``, holds the request path and arbiter, the slot allocator, the collective lookup,
a 4x4 crossbar, the result merge and the configuration registers. The partition ``cre_slice`` holds
four slot banks, the slot metadata and ``LANES`` FP32 adder lanes, and is hardened once and placed
four times (``u_slice0`` to ``u_slice3``). The block is built with ``LANES`` = 2.

The ports, registers, formats and the outcome of every collision that software or a testbench
can see are given in the interface specification. This document gives the operation, the pipeline,
the memories, the clocks, the floorplan and the derivation of the main sizes and margins.


Operation
=========

Slots, handles and chunks
-------------------------

Each slice owns 256 slots, and each slot holds one chunk of 64 bytes, stored as four 128-bit beats
in the same word of four banks (beat k in bank k). A chunk is 16 FP32 or 32 BF16 elements. The slots
of slice p form pool p, and a collective belongs to one pool.

A scheduler request names a tenant and a collective. A grant returns a 16-bit handle {slice, slot,
epoch} and sends an open command to the slice, which records the slot as open for that tenant and
epoch. Ingress stamps the handle on all P contributions of the chunk, where P is the collective's
participant count. Each contribution is four beats on one contribution link. When the slice has
accepted P contributions for the slot, it sends the sum as one result of four beats, closes the
slot and returns it to its pool. The epoch is a 6-bit per-pool counter that skips zero, so a
contribution that arrives after its chunk has ended finds a closed slot, or one opened with another
epoch, and is dropped and counted. A chunk that cannot complete is aborted, which closes its slot
and holds it out of the pool, and software later releases the held slot back to the pool.

Request path and arbiter
------------------------

The request path has four register stages. The request port flops take up to four requests per
cycle (one per lane). The second stage looks the collective up in a flop shadow of the collective
table (enable, pool and format for each of 256 collectives). The third stage is the arbiter's
decision. The fourth stage is the grant port flops, which hold the status and the handle, taken
from the pool's prefetch buffer and epoch counter. The answer to a request leaves the grant port
exactly three cycles after the request was registered.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - request path
   * - R
     - request at the port, registered at the end of the cycle
   * - R + 1
     - shadow lookup, registered
   * - R + 2
     - arbitration from registered eligibility bits, decision registered
   * - R + 3
     - slot taken from the prefetch buffer, epoch counter advanced, open count raised, deficit
       charged or refilled, grant port flops and command flops loaded
   * - R + 4
     - answer at the grant port, open command on its way to the slice

The arbiter is a single-cycle loop over registered eligibility bits. A 2-bit pointer gives the lane
order of each cycle (pointer, pointer + 1, and so on) and advances by one every cycle. Lane i is
granted when its collective is enabled, its tenant and its pool's slice are eligible, and no lane
ahead of it in this cycle's order was granted the same slice or the same tenant.

A tenant is eligible when its open slot count is below its quota, its deficit is positive, and it
was not granted in the previous cycle. A slice is eligible when its pool's prefetch buffer holds a
slot and the slice was not sent a command (open, abort or release) in the previous cycle. The arithmetic that
a grant causes is done in the cycle after the decision, and the eligibility bits are computed from
the updated counts and registered. The rule that a tenant or slice granted in one cycle is not
granted in the next covers the cycle in which they are not yet updated. No counter update therefore
sits in the arbitration loop, and no decision can miss an earlier grant.

The same rule limits the grant rate. Four grants in one cycle are possible only in alternate
cycles, and the sustained rate is about two grants per cycle. The bench measures 1.610 with lane i
asking pool i for four tenants in turn, each grant followed by a one-contribution chunk, and that
figure is no limit. A chunk needs one grant, and the block completes at most one
chunk per cycle (P = 1, FP32, four lanes), so two grants per cycle are enough.

A refused request gets one of three reasons, taken in this order of precedence: disabled (the
collective is not enabled), busy (the tenant is at its quota, the pool has no free slot in its
prefetch buffer, the slice or tenant was granted in the previous cycle, or a lane ahead took the
same slice or tenant), and
deficit (the request would have been granted but for a deficit that is not positive).

Other inputs reach the decisions after the delays below, measured on the RTL. A decision in cycle
R + 2 decides the requests registered at the end of cycle R.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input in cycle x
     - first decision that sees it
   * - slot return from a slice
     - m + 4 when the first beat of the chunk's result is in the merge's capture register in
       cycle m, at x - 1 or later. Otherwise, and for a release, x + 35, one cycle later for each
       cycle from x - 1 in which the slice's merge buffer is not ready. In both cases no earlier
       than the slots returned before it (see Slot allocator).
   * - last beat of a completing contribution at the contribution port
     - x + 23 at two lanes and x + 22 at four, at the earliest (the slot can be granted)
   * - release command leaving the scheduler
     - x + 44 at the earliest (the slot can be granted)
   * - quota release of that return
     - x + 2
   * - lookup charge
     - x + 2
   * - write of ``QUOTA``
     - x + 2
   * - refusal that brings a refill, decided in cycle x
     - x + 3
   * - write of ``COLL`` (shadow)
     - requests registered at the end of cycle x or later

An abort or release raised by the configuration path in cycle a holds its slice out of arbitration
in cycles a + 1 to a + 4. The scheduler accepts it in cycle a + 3 and the command leaves it in cycle
a + 4, so an open decided just before still reaches the slice at least two cycles ahead of it.

A release is outstanding at the scheduler from the cycle in which it leaves until the scheduler's
registered copy of a slot return with the release's slot, or of an event 5, arrives from its slice.
An abort or release written for a slice with a release outstanding waits in the configuration path
and is raised in the cycle after the release ends, so the slice never holds two releases at once
(interface, Commands). The scheduler flags such a waiting command to the configuration path
(``abort_held``). When the synchronized ``req`` falls meanwhile, which only an APB reset can cause,
the configuration path withdraws the command and returns to idle with ``ack`` low, and the command
is never raised. A raised command is always issued, and the access then ends as usual.

Deficit round robin
-------------------

Each tenant has a quantum (10 bits) and a signed 12-bit deficit. A grant charges the tenant one
contribution's adder cycles, 4 for FP32 and 8 for BF16. Every further contribution of a chunk is
charged to the table's tenant at its lookup, which is every member contribution except the one of
the collective's lowest-numbered member. The deficit saturates at -2048.

The refills divide time into rounds, and the rule that ends a round is given in the interface
specification (Tenant configuration). The tenant bank keeps the activity of each tenant in two
registers of 32 bits, one for the current window of 1024 cycles and one for the window before, and
a tenant granted in either is active. The tenant bank reads the deficits and activity from its
registers in the cycle after the refusal and loads the refill register at the end of that cycle, so
a refill takes effect two cycles after the decision that called for it and is seen by the third
decision after it. A refill in the next cycle would be decided on deficits that the first has not
reached yet, which is why refills are never consecutive. A charge in the cycle of a refill is taken
from the refilled value.

A round lasts while an active tenant has credit. A tenant at its quota with credit therefore keeps
a tenant that is refused for deficit waiting, until the chunks it is granted as its slots return
and the lookups of the chunks it holds have spent that credit. An active tenant is refilled only
once its deficit is not positive, so no credit is lost to the bound at the quantum. After n rounds
such a tenant has been given n times its quantum, and as its deficit stays between -2048 and its
quantum, it has been charged that much within 2048 + Q adder cycles, unless a debt beyond -2048 was
forgiven. The adder cycles of tenants that are active and backlogged through the rounds are
therefore shared in the ratio of their quanta, whatever their quotas. With quanta of 4 and 12,
quotas of 8 and FP32 chunks of eight contributions in one slice, the slice took 1,224 and
3,776 contributions of the two tenants in 40,000 cycles, a ratio of 3.085 to 1, at its
full rate (``+test=review``, saturated-slice case).

The rule leaves no adder idle while a request could use it, in two cases. When only one tenant is
active, no other tenant's credit is read, so its refills come as fast as it is refused and only its
quota limits it. A request to a pool with no open slot ends the round at once, so a slice with no
work is never held idle by the credit of tenants elsewhere.

No tenant starves. An active tenant that holds credit is charged at least 4 adder cycles by each
grant, and no refill comes while it holds credit, so either its credit runs out or it goes
ungranted and is no longer active 2048 cycles after its last grant. A tenant at its quota whose
chunks never complete, or with a quota of 0, therefore delays the refills by at most 2048 cycles.
An idle tenant is refilled with the others and holds at most one quantum of credit when it returns.
After reset every deficit, quota and quantum is zero, so software must program quotas and quanta
before traffic, and each tenant is refused once for deficit before its first grant.

The shares follow the quanta only among tenants that are granted at least once in every 1024
cycles. A backlogged tenant that is granted less often, because it is at its quota with chunks that
take longer (for example BF16 chunks of 64 contributions in a slice shared with others), drops out
of the active set, so the rounds no longer wait for its credit. It loses the credit above its
quantum at each refill, and its share falls toward what its quota gives. The deficits are kept for
the whole engine, while each slice has adders of its own. A tenant whose pool still has open slots
waits for the credit of active tenants in other slices, so a slice can stay idle between the chunks
of a tenant held back by tenants elsewhere until its last slot is returned.

A slot's quota is released, to the tenant recorded at its open, when the slice returns the slot,
which for an aborted chunk is at the release.

Slot allocator
--------------

Each pool has a return queue of sixteen slot numbers, a prefetch buffer of eight and a push buffer
of eight, all in flops, a never-used counter (0 to 256), an epoch counter, and a FIFO list of words
in the 256x32 free-list SRAM. Pool p owns words 64p to 64p + 63, and each word holds four 8-bit slot
numbers. The epoch counter starts at 1 and skips 0.

A slot returned by the slice waits in the return queue until the first beat of the result of the
chunk that returned it has reached the slice's merge buffer (see Result path). Every earlier result
of the slot reached the merge before the slot was last granted, so the first result of the slot to
reach the merge while it waits is that one. A release has no result, and a result can reach the
merge before its return reaches the pool, so a slot at the head of the queue also leaves once its
slice's merge buffer has been ready in 32 cycles since it became the head (see Return queue). The
queue is in order, and the push buffer takes a slot from it only while it holds at most six.

A slot from the return queue goes into the prefetch buffer whenever that has room, and otherwise
into the push buffer. The push buffer is written to the SRAM list one word at a time. When the list
is empty and the prefetch buffer has room, the push buffer moves into the prefetch buffer instead,
up to four slots per cycle and also when it holds fewer than four. The prefetch buffer reads a word
from the list when it has five free places, four for the word and one for a return in the same
cycle. Slots not used since reset come from the never-used counter, one per cycle, when the list and
the push buffer are empty, so the SRAM needs no clearing.

The pool's ``free_ready`` is 1 while the return queue has five free places. A return can still
arrive in each of the five cycles after the cycle that sets the ready flop, across the two register
stages in each direction, so five places are kept rather than the four of the slice's other ports.

A grant takes the value of the epoch counter unless a result of the same slot with that epoch is
still in the merge or a link, and then the next value, skipping 0, that no such result holds. The
counter moves on past the value taken, so the epochs of a pool's grants rise by one except where
such a result holds the next value, and a grant skips at most ten. Each pool keeps the slot and
epoch of every result of its slice in the merge and the links, at most two not yet given to a link
and two in each link, from what the merge reports through two registers: the first beat of each
result to enter a merge buffer, the link each result is given to, and each last beat to leave a
result port. The head of the prefetch buffer is compared with them in the cycle before a grant. The
head and the counter change only with a grant or when a slot lands in an empty buffer, and the pool
is not granted in the next cycle, so the comparison is never stale. With the return queue this keeps
two results with the same header out of the block, because when a slot can be granted again the
result of its last chunk is in the merge or a link, where its epoch is skipped, or has left.

The SRAM has one port. Its cycles go round robin over the four pools that ask for one, and within a
pool a push-buffer write goes ahead of a prefetch read. The requests are formed from registered
state only. A return and a refill in the same cycle both take effect.

Contribution path
-----------------

Each contribution link has port flops, a beat FIFO of eight beats and a queue of four contributions
that holds each contribution's header and lookup result. The beat FIFO keeps seven beats in storage
behind a head register, which is loaded from storage or straight from the port flop, so the
crossbar reads its data from a flop. The link frames contributions by the
header's beat field. A beat whose number is not the one expected is accepted and discarded, which
after a core reset removes the tail of a contribution that the reset cut.

Beat 0 of each contribution is looked up in the collective table (tenant, P, format) and the
participant bitmap (membership of the participant). Both are 256x64 single-port SRAMs, read once
per contribution, and the links take the read port in fixed turn (link n in cycles where the cycle
count modulo 4 is n), so one read per cycle serves full rate. An APB access to either SRAM takes
one cycle of the port from the lookup turn. A contribution from a participant that is not a member
is accepted and discarded and counted as non-member. Its beats leave the link FIFO one per cycle,
as if they were sent.

The lookup does not check the enable bit or the pool, so a collective that is disabled or moved to
another pool lets its open chunks finish. The slice number is taken from the header. The tag sent
with each beat holds the slot and epoch from the header and the tenant and format from the table.
P, also from the table, goes in beat 0 and the collective in beat 1 (see the interface
specification, Crossbar tag).

The crossbar forwards 160-bit words ({data, tag}). Each slice input takes one whole contribution at
a time, round robin over the links whose head contribution is for it, with head-of-line blocking on
each link. Each link registers its request (the slice of a whole head contribution) from the state
that the head will have in the next cycle, with and without a pop, so the crossbar's choice starts
from flops. The selected word is registered in a wire stage and again in the slice port register, so
the route of up to about 400 um from a link to the farthest slice is split into two legs. The top
registers both sides of every slice port, so every crossing of a partition boundary runs from flop
to flop.

A beat 0 that transfers at the contribution port at the end of cycle 0 is in the link FIFO at the
end of cycle 1. Its lookup read waits 0 to 3 cycles for the link's turn, the crossbar sends it in
one of cycles 4 to 7, and after the wire stage ``in_valid`` is 1 at the slice pin from the end of
cycle 6 to 9.

Result path
-----------

The top captures each slice's result beats in a merge buffer of eight beats (two results), seven in
storage behind a head register. A result becomes waiting in the cycle after its last beat has
entered the buffer. In each cycle the merge gives at most one waiting result to a link that has room
for all four of its beats, taking the first such link and the first slice with a result waiting,
both round robin. A link has that room when it is not sending a result, or sends the last beat of
one, and its credits after that cycle number at least four. A slice's result goes to one link at a
time, and results of different chunks may leave in any order. A link that egress holds takes at most
two results and then no more, so the results of every slice go on to the other links. Results are
produced at most one per cycle (four slices, one result per four cycles each at four lanes) and each
occupies a link for four cycles, so one choice per cycle keeps up with them.

Each link has a wire stage after the merge's selection and, next to its pins, a link buffer of seven
beats (six in storage behind a head register) in front of the result port register. The port
register loads when it is empty or when its beat transfers, so ``result_ready`` drives only that
load enable, the head register's enable, the buffer pointers, the credit flop and the flop that
reports a result's last beat leaving the port. The clock gates of the storage entries and the head
register take their enables from flops that hold, one cycle ahead, the enable for each value of
``result_ready``, so the pin passes one AND-OR gate on its way to each gate's enable. A beat that leaves the link buffer returns a credit
to the merge through a flop, and the merge sends a beat on a link only while it holds a credit for
it. A send in cycle c reaches the wire stage at the end of c, the link buffer at the end of c + 1
and the port register at the end of c + 2 at the earliest, and its credit is back in the merge's
count at the end of c + 3. A link that sends a beat in every cycle therefore has three credits away
when it sends the last beat of a result, and seven credits leave it the four that take the next
result in that cycle, so a link keeps one beat per cycle. The link buffer never overflows. With
``result_ready`` at 1, result beat 0 is on the result port seven cycles after beat 3 of the same
result is at the slice pins.

Slice pipeline
--------------

**Lanes.** ``LANES`` is 2 or 4, and the elaboration of ``cre_slice`` stops with an error for any other
value. A beat holds four FP32 or eight BF16 elements and passes the adders in whole passes of
``LANES`` elements, so s = 4 / ``LANES`` passes per FP32 beat and 8 / ``LANES`` per BF16 beat. At three
lanes an FP32 beat would still need two passes, one of them with a single element, so the slice
would add two elements per cycle, not three. The schedule of one contribution that starts in cycle
t is as follows.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - format
     - s
     - read of beat k
     - write-back of beat k
     - earliest next start
     - dirty mark of a completed slot
   * - 4
     - FP32
     - 1
     - t + k
     - t + k + 5
     - t + 4
     - t + 8
   * - 4
     - BF16
     - 2
     - t + 2k
     - t + 2k + 6
     - t + 8
     - t + 12
   * - 2
     - FP32
     - 2
     - t + 2k
     - t + 2k + 6
     - t + 8
     - t + 12
   * - 2
     - BF16
     - 4
     - t + 4k
     - t + 4k + 8
     - t + 16
     - t + 20

**Input and start.** Contributions wait in a 12-beat input FIFO (three whole contributions). Let s
be the number of adder passes per beat, 1 for FP32 and 2 for BF16 at four lanes, and 2 and 4 at two
lanes. The head contribution, once all four beats are present, starts in cycle t only when all of
the following hold:

- At least 4s cycles have passed since the previous start, with s of the previous contribution, so
  every beat of that contribution has entered the adders (start spacing rule).
- None of its bank reads meets a write-back scheduled in the same bank and cycle. Beat k reads bank
  k in cycle t + k*s.
- No command for its slot is in the command input flop, in the queue or being served.
- The metadata port is free in cycle t for the read and in cycle t + 2 for the write.
- The result FIFO has room for four more beats beyond those held and reserved. Every start
  reserves four places, and the decision in cycle t + 1 releases them unless the contribution
  completes.
- The slot-return FIFO has two free places beyond every return that may come from the contributions
  and releases in flight, one for this contribution and one kept for a release.

The rule is evaluated in cycle t - 1 from registers, and the decision is registered. A contribution
that starts then reads its banks without a stall. The steps of one contribution follow, with t_k =
t + k*s the read of beat k and p the pass (0 to s - 1).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - step
   * - t - 1
     - start rule evaluated, decision registered
   * - t
     - metadata read, beat 0 reads bank 0
   * - t + 1
     - accept, first and complete decided, operand register of beat 0 loaded
   * - t + 2
     - metadata written (not for a drop), event, free-return entry and result header pushed, dirty
       bit of a first contribution cleared
   * - t + 3
     - ``event_valid`` at the slice pin
   * - t + 4
     - ``free_valid`` at the slice pin
   * - t_k + 2 + p to t_k + 4 + p
     - adder stages of pass p of beat k
   * - t_k + 4 + s
     - write-back of beat k, or its push into the result FIFO
   * - t + 4s
     - earliest next start
   * - t + 4s + 4
     - dirty mark of a completed slot

**Metadata.** Each slot has a 32-bit metadata word with the fields open, tenant, epoch, arrivals,
P, format and held. The start spacing rule keeps any two starts at least four cycles apart, so a
contribution reads the word that the one before it wrote in cycle t + 2, without a bypass. A
contribution is accepted when the slot is open with the tenant and epoch of the tag. An accepted
contribution that finds no arrivals is the first: it takes P and the format from its tag and writes
them. It completes the chunk when arrivals + 1 equals P. A completion clears only the open bit,
and an abort clears it and sets the held bit. A dropped contribution reads its banks but writes
neither the banks nor the metadata, and raises one event with its reason (closed, epoch mismatch,
tenant mismatch).

Every contribution is spaced and added in the format of its own tag, and the result header takes
the format of the completing contribution's tag. The stored format is not read back. A format
change under open chunks would mix the two, and the rule that the format does not change then is
the software's.

**Read-modify-write.** For each beat the bank is read in cycle t_k, and the operand register is
loaded in t_k + 1 with the bank word, or with the value of a write-back to the same slot and bank
still in flight, or with -0 for a first contribution. Three stages of FP32 addition in ``LANES``
lanes follow for each pass, and the sum is written back in t_k + 4 + s. For FP32 this is t_k + 5 at
four lanes and t_k + 6 at two. BF16 elements are widened to FP32 and added in 2 passes at four lanes
and 4 at two, with the write-back in t_k + 6 and t_k + 8. In a stream of FP32 beats at four lanes the
read and the write-back are always in different banks.

**Completion.** The contribution that completes the chunk sends its four sums to the result FIFO
instead of the banks, writes the metadata word closed, and returns {slot, tenant} to the top on the
free channel. The result header comes from that contribution's tag.

**Scrubber.** A 256-bit dirty vector marks slots whose banks may hold stale sums, and is all ones
after reset. In any cycle in which a bank is neither read nor written, the scrubber writes zero to
that bank's word of the lowest-numbered dirty slot. A slot's bit clears when all four of its banks
are zero. A first contribution clears its slot's bit in cycle t + 2, before its first write-back,
and the scrubber never writes a slot after its bit has cleared.

A completed slot is marked dirty in cycle t + 4s + 4, after its last write-back can have happened.
That is 8 cycles after the beat 0 read for FP32 and 12 for BF16 at four lanes, and 12 and 20 at two
lanes. An aborted slot is marked dirty 4 x (BF16 passes) + 4 cycles after the abort's metadata
write, 12 cycles at four lanes and 20 at two, by which time every contribution accepted before the
abort has written back.

A slot can be returned, granted again and receive its next first contribution before a mark that
is still pending for it. The first contribution therefore cancels a pending mark for its slot, so the
mark cannot zero the new chunk's data.

**Commands.** Commands pass an input flop and wait in a four-entry queue, and are served in order.
The command code is 0 for an open, 1 for an abort and 2 for a release. An open decided in cycle d
writes the word {open, tenant, epoch, no arrivals} in d + 1, with the held bit clear. An abort or a
release carries the epoch of the chunk that it names. Decided in d, it reads the word in d + 1,
decides in d + 2 and writes in d + 3. When the slot is open with the command's epoch, whatever its
tenant, the abort writes it closed and held, keeping its tenant and epoch, and returns nothing. A
held slot is closed, so every contribution to it is dropped with event 1. When the slot is held with
the command's epoch, the release writes it not held and pushes the return, with the tenant recorded
at the open, at its write. Any other abort raises event 4 and any other release event 5, and neither
changes the word. An abort for a chunk that has completed therefore leaves alone the next chunk
granted the same slot, which has another epoch. A release leaves the queue only while the
slot-return FIFO has a free place beyond every return in flight, and an abort or open does not
wait for the FIFO.

The abort does not return the slot because a late contribution of the aborted chunk may still be
on its way. Were the slot returned at once, the pool could grant it again, and 63 grants after its
aborted grant it would carry the aborted epoch again, so a late contribution would join a new chunk
of the same tenant. The held slot cannot be granted, and software releases it only after ingress
has discarded the aborted handle's contributions.

Contributions go ahead of commands at the metadata port. A command is decided only in a cycle in
which no contribution starts and none is being decided. A contribution does not start while a
command for its slot is in the input flop, in the queue or being served. A command decided in cycle
t would read the word in t + 1, between the contribution's read and write, but such a command was
already in the flop or the queue in cycle t - 1 and held the start. The two rules together keep
commands and contributions to one slot apart in both directions.
No command reads a word between a contribution's read and write, no contribution reads a word that
a command is about to change, and a slot is returned exactly once when an abort meets a completing
contribution. Either the contribution completes the chunk and returns the slot, and the abort finds
the slot closed, or the abort holds the slot, the contribution is dropped and the release returns
it.

**Reuse.** An open command always reaches the slice's queue before the first contribution that
carries its handle, because the handle passes the grant port, ingress, the contribution port, the
lookup, the crossbar and the slice port registers, which is longer than the command's two register
stages.

**Reset sweep.** After the core reset the slice writes all 256 metadata words closed, not held and
with epoch 0, one per cycle, and ``in_ready`` stays low until the sweep ends. In simulation ``in_ready`` rises 259
cycles after the release of the slice's ``rst_n``, which is 261 after that of the top's.


Arithmetic
----------

FP32 addition rounds to nearest even. Subnormal inputs are taken as zero of the same sign, and a
subnormal result becomes zero of the same sign. A NaN input, or the sum of +inf and -inf, gives the
quiet NaN 0x7FC00000, and overflow gives infinity with the sign of the result. The sum of two zeros
is +0 unless both are -0. A first contribution is added to -0, so the slot takes the contribution
itself after the flush and NaN rules.

A BF16 element is widened exactly to FP32, added to the slot's element widened the same way, and
the FP32 sum (rounded, flushed and with the NaN rule) is rounded to nearest even to BF16. The
double rounding is part of the definition. A NaN stays the quiet BF16 NaN 0x7FC0, and a rounding
that overflows gives infinity. A slot holds BF16 as eight elements per 128-bit bank word.

Sums are formed in the order in which contributions start in the slice. Contributions to one slot
that arrive on different links may start in either order, so the rounding of a sum can depend on
arrival timing, and the reference model follows the slice's start order.

Configuration path
------------------

The APB registers live in the APB domain. An access to a core register crosses to the core domain
through a four-phase handshake. The APB side captures address, write data and direction in holding
flops and raises ``req``. The core side synchronizes ``req`` with a two-flop synchronizer and, on its
rising edge and while the core is ready, performs the access once, captures read data in a holding
flop and raises ``ack``. The APB side synchronizes ``ack``, completes the transfer with ``apb_pready``,
and lowers ``req``. The core side lowers ``ack`` when the synchronized ``req`` is low, and the APB side
starts a new request only when its synchronized ``ack`` is low.

Only ``req``, ``ack`` and ``core_ready`` cross through synchronizers. The holding flops stay stable
while the handshake that qualifies them is high, and every path from a holding flop to the other
domain is bounded by a maximum delay of one core period (943 ps). The APB reset clears the APB
half of the handshake but not the synchronizers of ``ack`` and ``core_ready``. Their inputs are core
flops that it leaves alone, so they keep sampling through the reset, and an access that starts in
the first cycle after it finds the core's state.

A collective write goes to the SRAM table and the flop shadow in the same cycle. A bitmap word is
written in two accesses, the low half into a staging register and then the high half, which writes
the whole SRAM word. One staging register serves all collectives. An abort or release written over
APB is held until the scheduler issues it, and the APB access ends after that. An APB reset during
that hold withdraws a command that the scheduler has not yet raised (see Request path and arbiter).

At the rated clocks an access to a core register other than the table, the bitmap, ``ABORT`` and
``RELEASE`` takes exactly 7 ``apb_pclk`` cycles (5 wait states), whatever the phase between the clocks.
``STATUS`` is answered in the APB domain, and a ``STATUS`` access or an access refused because the core
is not ready takes 4 cycles (2 wait states). An access to ``ABORT`` or ``RELEASE`` lasts until its
command is issued,
and an access to the table or bitmap can wait for the lookup turn, so both may take longer.


Resets and initialization
=========================

Each reset is asserted asynchronously and released through a two-flop synchronizer
(``cre_reset_sync``). Inside the design the reset is synchronous and active high, so every flop
other than the synchronizers' own can be a plain scan flop. In test mode the synchronizer is
bypassed and the reset follows the pin. The top drives each slice's ``rst_n`` from its own core
synchronizer, and the slice synchronizes it again, so a slice leaves reset two cycles after the top.

After the core reset is released, the slices sweep their metadata and the top writes zero to all
256 words of the collective table and the participant bitmap, in 256 cycles and in parallel.
``core_ready`` rises when the top's sweep has ended and ``in_ready`` has been seen from every slice.
Until then the contribution and request ports are not ready and every APB access to a core register
ends with an error. In simulation ``contrib_ready`` and ``sched_req_ready`` rise 265 cycles after the
release of ``rst_n``. This figure and those of the slice's reset sweep count from the first ``clk``
cycle in which ``rst_n`` is 1 to the first cycle in which the output is 1.

The minimum length of each reset with its reason, what a reset of one domain alone does, and what
the ports show during and after a reset are given in the interface specification, Resets.


Memories
========

Every SRAM is a single-port kit macro behind a wrapper in ``rtl/common``. A read in cycle n gives its
data in cycle n + 1. Read data is not used in a cycle that follows a cycle without an access or with
a write.

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - wrapper
     - macro and size
     - use
   * - ``cre_slice``
     - ``u_bank0`` to ``u_bank3``
     - ``cre_sram_256x128``
     - ``fakeram_256x128``, 16.72 x 84 um
     - slot banks, beat k in bank k
   * - ``cre_slice``
     - ``u_meta``
     - ``cre_sram_256x32``
     - ``fakeram7_256x32``, 8.36 x 42 um
     - slot metadata
   * - ``cre_top``
     - ``u_coll_table``
     - ``cre_sram_256x64``
     - ``fakeram_256x64``, 16.72 x 42 um
     - collective table
   * - ``cre_top``
     - ``u_bitmap``
     - ``cre_sram_256x64``
     - ``fakeram_256x64``, 16.72 x 42 um
     - participant bitmap
   * - ``cre_top``
     - ``u_free_list``
     - ``cre_sram_256x32``
     - ``fakeram7_256x32``, 8.36 x 42 um
     - free lists, 64 words per pool

The block has 23 macros in all: five in each slice and three at the top. Inside each wrapper the
macro instance is ``u_ram``. The kit's behavioural model of these macros ORs write data into the
word, so the testbench uses its own plain models. The macros have only a typical timing view, so
all figures that depend on them are estimates.


Clocks, clock gating and scan
=============================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``clk``
     - 943 ps in ``func``, 10 ns in ``shift``
     - both levels, except the APB registers and the APB half of the handshake
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns in both modes
     - APB registers and the APB half of the handshake, asynchronous to ``core_clk``

Every register bank wider than about eight bits that holds data between pipeline stages has an
integrated clock gate (``cre_clock_gate`` around ``ICGx1_ASAP7_75t_R``), enabled by the valid of its
stage. The gate's test enable is driven by ``scan_en`` so that every flop shifts. The top's layout
sizes its gates up to ``ICGx3_ASAP7_75t_L`` ahead of the clock tree.

Each crossing uses ``cre_sync2``, a two-flop synchronizer for independent single-bit signals. The
crossings are ``req`` into the core domain, ``ack`` and ``core_ready`` into the APB domain, and the two
resets into their synchronizers.

The design has two modes. In ``func`` the core clock runs at 943 ps and ``test_mode`` and ``scan_en``
are low. In ``shift``, ``test_mode`` and ``scan_en`` are high and both clocks run at 100 MHz. Scan
flops replace the flops after synthesis, in twenty chains: four at the top on ``scan_in[3:0]`` and
``scan_out[3:0]``, and four in slice i on ``scan_in[4+4*i +: 4]`` and ``scan_out[4+4*i +: 4]``. The APB
flops head top chain 3, and a lockup latch sits where that chain enters the core domain. The RTL
ties the scan outputs low.

Clock tree budget
-----------------

The clock port stands at the north-west corner of the top, and the slices' clock pins on their
south edges. Each strip of the top has a tree of its own: the north strip's from a buffer beside
the port, the south strip's from a trunk down the channel west of slice 0. Both trunks run on to
the middle of their strip's loads. Each slice pin is fed by a buffer chain of its own, padded so
that the middle of the slice's insertion range lands on the mean of the top's registers. The
budget below holds at the slow corner on the routed database.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - reason
   * - mean latency of the top's registers
     - at most 850 ps
     - about 300 ps for the trunk to the south strip, 250 ps for a strip tree, 150 ps for a clock
       gate and its subtree, the rest for balancing
   * - top registers around their mean
     - within 50 ps either way
     - the on-chip variation of the two sides' paths
   * - port registers around the mean
     - within 47 ps either way
     - sign-off's bound of 5% of the period, taken from the port budgets
   * - middle of each slice's insertion range
     - within 10 ps of the top's mean
     - the slice's own port registers lie within 13 ps of its middle
   * - clock slew
     - at most 60 ps at TT
     - sign-off's bound

With a derate of 5% on each side, a path loses about a tenth of the clock path that its two
registers do not share. Between the two strips that is about 0.1 x 700 = 70 ps, so paths that
cross the slice row start and end at registers whose trees part late, and a shallower tree
gains on both setup and hold. In ``shift`` the APB tree (about 160 ps) and the core tree are not
balanced against each other. Scan crosses between them only at the lockup latch, and the scan
flops' data inputs capture nothing while ``scan_en`` is high.


Floorplan
=========

Slice
-----

The slice is about 84 um wide and 201 um tall. The four banks stand in two columns against the west
and east edges, banks 0 and 1 on the west side, flipped so that their pins face the centre, and
banks 2 and 3 on the east side. The metadata macro sits at the south end of the centre channel,
beside the input FIFO. The datapath runs from south to north in the centre channel, which is about
47 um wide once the macro halos are taken off. The contribution inputs, the commands, the free
return, the events, the clock, reset and scan pins are on the south edge, and the result outputs
on the north edge. Signal pins are on M5. Signals route on M2 to M6 and clock nets on M4 to M6,
while M1 holds the cells' pins. The supply uses M5 and M6 straps with its pins on M6.

Top
---

The top is 416.448 um wide and 298.08 um tall as built (place-5-top and every placement since),
against about 386 x 276 um in the first estimate (see Top outline). The four slices stand in a row
with plain channels of at most 12 um between them and at both ends. A south strip holds the
contribution and scheduler port flops, the lookup, the arbiter, the allocator and the crossbar,
with the three top macros at its west end next to the APB logic. Link i and slice i are aligned. A
north strip holds the merge and the result port flops and takes 0.4 of the strip height. As built
the south strip is 50.76 um and the north strip 33.48 um (place-5-top), where the first estimate
gave 52 um and 23 um.

The contribution and scheduler ports are on the south edge and the result ports on the north edge.
Contribution link i enters under slice i and result link i leaves over it. The scheduler's pins
may stand anywhere along the south edge and are placed under their port flops.
APB, clock, reset, test and every scan pin are on the west edge, in this order from the south:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - place on the west edge
     - reason
   * - APB, ``rst_n``, ``test_mode``, ``scan_en``
     - beside the south strip, up to 14 um below the slice row
     - the APB logic and the top memories are at the west end of the south strip
   * - ``scan_in[3:0]``
     - in order, 10 to 12 um below the slice row
     - the top chains start at the west end of the south strip
   * - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[19]``, ``scan_out[19]``
     - in that order, within 8 um of the slice row's lower edge
     - the slices' chains enter and leave at the west end of each slice's south edge, and their
       wires run east below the slice row
   * - ``scan_out[3:0]``
     - in order, within 2 um above the slice row's upper edge
     - the top chains end at the west end of the north strip
   * - ``clk``
     - the north end
     - the strip trees start at the clock port (Clock tree budget)

Each top chain runs east through a band of the south strip and comes back west through a band of
the north strip, taking its band's flops in the channels on the way, so both of its ends lie next
to its pins. The wire from a slice chain's pins to the slice runs from about 20 um for slice 0 to
about 330 um for slice 3. Top signals route on M2 to M7, over the slices on M7 only, and clock
nets on M4 to M7, while M1 holds the cells' pins. M8 and M9 carry power only, and the grid is fed
on M9 at a pitch of about 40 um.


Derived sizes and margins
=========================

The buffer sizes below are derived for four lanes, the faster setting, and hold at two. The areas
are estimates until placement, and runs/ records the measured values.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - level
     - buffer
     - size
   * - slice
     - input FIFO
     - 12 beats
   * - slice
     - result FIFO
     - 16 beats, with a FIFO of 4 result headers
   * - slice
     - slot-return FIFO
     - 4 returns
   * - slice
     - command queue
     - 4 commands, behind the command input flop
   * - top
     - beat FIFO of each contribution link
     - 8 beats
   * - top
     - contribution queue of each link
     - 4 contributions
   * - top
     - merge buffer of each slice
     - 8 beats
   * - top
     - link buffer of each result link
     - 7 beats
   * - top
     - return queue of each pool
     - 16 slots
   * - top
     - prefetch buffer of each pool
     - 8 slots
   * - top
     - push buffer of each pool
     - 8 slots

Input FIFO of the slice
-----------------------

The crossbar word, the result port and the free return use the same flow-control rule. Every
transfer sent with valid high is taken by the receiver, whose ready comes from a flop and is high
only while its buffer has room for every transfer that may still arrive. The sender sends only
while its registered copy of ready is high.

For the crossbar word the registers between the slice's ready flop and its input FIFO are the top's
copy of ``in_ready``, the crossbar's wire stage, the top's slice port register and the slice's pin
flop. Let the ready flop be loaded at edge n from the FIFO's occupancy O after that edge. A beat
sent in cycle k (from edge k to edge k + 1) is in the wire stage after edge k + 1, in the port
register after k + 2 and in the pin flop after k + 3, and is counted in the occupancy at edge k + 4.
The top's copy holds in cycle k the ready loaded at edge k - 1. The beats not counted in O are
therefore those sent in cycles n - 3 to n, and the ready loaded at n lets one more go in cycle n + 1,
so five beats are in flight. The ready is 1 only while O is at most 7, so the occupancy never exceeds
7 + 5 = 12, the size of the FIFO. Without the wire stage the same rule left one place spare.

Full rate needs the next contribution complete in the FIFO while the current one is read, because a
contribution starts only with all four beats present. At one beat per cycle the FIFO then holds at
most three beats of the contribution being read and the four beats of the next, seven beats, so the
ready stays high. The FIFO therefore holds 7 beats at full rate and 5 beats of flight, which is 12
beats or three whole contributions. The workload measures the rates given under Rates in the
interface specification.

Result FIFO
-----------

The start rule reserves four places of the result FIFO for every contribution that starts, because
the start comes before the metadata read that shows whether the contribution completes. The places
of a contribution that does not complete are released at its decision in cycle t + 1. The places of
one that completes stay held until its last beat has left the FIFO, no earlier than t + 9 for FP32.
A slice starts at most one FP32 contribution every four cycles, so when every contribution completes
(P = 1) at most two earlier results still hold places at a start. A start needs room for four beats
beyond those held and reserved, that is at most 12 in use, which the two earlier results never
exceed. The FIFO holds 16 beats (four results), so full rate holds for every P, and the four places
beyond that absorb the merge's round robin and short egress stops. The slice's ``out_ready`` follows
the four-transfer rule at the top's merge input, so the slice FIFO needs no room of its own for the
flight of beats. Each result has one header, so the header FIFO holds four.

Slot-return FIFO and command queue
----------------------------------

A slot is returned by a completing contribution or by a release of a held slot. The FIFO holds four
returns. Counting every return that the contributions and releases in flight may still push, a
contribution starts only while two places are free and a release leaves the queue only while one
is free. Contributions therefore never take the fourth place, which stays for a release, and the
FIFO never overflows while ``free_ready`` is low. A release is outstanding until its return leaves
the slice or its event 5 is raised, and the top sends no abort or release to a slice while a release
to it is outstanding (interface, Commands). A release at the head of the queue therefore finds no
other release's return in the FIFO or in flight, finds its place free and never waits for
``free_ready``.

The command port has no ready. The arbiter does not grant a slice in two consecutive cycles, and
an abort or release is not issued to a slice in the cycle after a command, so commands arrive at
most once in two cycles, with at most one abort or release outstanding per slice. A contribution holds the metadata port for
its read in cycle t and its write in t + 2, and starts are at least four cycles apart, so of any two
consecutive cycles at least one is free for a command. An open needs one port cycle and is served
within two cycles. An abort or release needs its read and its write two cycles apart, which delays
the next command by at most four cycles. On this count the queue holds at most three commands, and the fourth
entry is margin. The slice pipeline model checks that the queue never overflows.

Prefetch and push buffers
-------------------------

A pool is granted a slot at most every other cycle, so it consumes at most half a slot per cycle. A
slice completes at most one FP32 contribution every four cycles, so it returns at most a quarter of a
slot per cycle. A return goes into the prefetch buffer whenever that has room, so a slot passes the
free-list SRAM only when it finds the prefetch buffer full, and a pool whose grants keep pace with
its returns does not use the port at all. Sending every return through the port as well would cost
each slot a quarter of a write and a quarter of a read, and the single port then saturates at two
grants per cycle and starves the refill reads. With all four pools at their peak the port carries
at most 0.5 reads and 0.25 writes per cycle, 0.75 of its capacity.

The prefetch buffer asks for a word when it has five free places, that is with three slots or fewer
left. Eight places are the four that the landing word fills, one for a return that lands in the same
cycle and the three slots that the pool can be granted while the read waits for its turn at the
port. When the pool's turn goes to its own push-buffer write first, the read waits longer and the
buffer can run empty, so a request to a pool with free slots may be refused as busy and must be
retried.

The push buffer holds two words. One word waits for the port while the return queue goes on giving
it slots, one per cycle while it holds at most six, so that the slot given in one cycle still finds
a place in the next.

Return queue
------------

A returned slot leaves the queue once the first beat of its chunk's result has reached the merge, or
once its slice's merge buffer has been ready in 32 cycles since the slot became the head of the
queue. The second rule covers a release and a result that reached the merge first, and it must also
hold for a result still in the slice. The return of a chunk whose last contribution starts in cycle
t reaches the queue in t + 5, and the first result beat enters the slice's result FIFO in t + s + 4,
at most t + 8 (BF16 at two lanes). The count starts in the cycle after the slot arrives and sees the
merge buffer's ready two cycles late, so at most 4 of the counted cycles come before that beat can
leave the FIFO. At most 12 beats are ahead of it, so 13 ready cycles take it out of the slice, and 1
more brings it to the epoch choice before the slot can be granted. That is 18 cycles, and 32 keep 14
in hand.

At one return every four cycles (FP32 at four lanes with P = 1), 32 cycles hold eight returns, and
``free_ready`` needs five more places for the returns in flight, so a queue of sixteen has three to
spare.

Deficit width
-------------

A deficit never exceeds its quantum, at most 1023, and a refill adds at most 1023 to it, so the
largest intermediate value is 2046. The negative side must hold the debt that a tenant builds after
its deficit turns non-positive, because the chunks it already holds keep being charged at lookup. A
signed 12-bit deficit holds both, with debts down to 2048 adder cycles, that is 256 BF16 or 512
FP32 contributions. A larger debt saturates at -2048 and the excess is forgiven. With quantum Q, a
tenant at the floor becomes eligible again after 2048 / Q + 1 refills (rounded down before the
addition), which bounds how long one burst can hold it back.

Epoch width
-----------

The handle has six epoch bits, and epoch 0 is never issued, so a pool's counter comes round after 63
grants, or after fewer when grants have skipped values held by results still in the merge or a link
(see Slot allocator). A contribution that arrives after its chunk ended is dropped unless its pool's
counter has come round, a later grant has reissued the same slot with the same epoch, and the new
chunk has the same tenant. An aborted chunk's slot is held until its release and cannot be reissued
before it, so this needs a completed chunk, or a release written while a late contribution of the
aborted chunk is still on its way. With at most one grant per pool every other cycle, a pool's epoch
comes round again no sooner than 126 cycles (119 ns) later when no value is skipped. This residual
aliasing is a limit of the design, and the interface specification (Limits) states the rule that
keeps stragglers out.

Slice outline
-------------

The slice was estimated at 24,000 cells. At an average cell area of about 0.13 um2 the cells take
about 3,100 um2. The macros take 4 x (16.72 x 84) + 8.36 x 42 = 5,618 + 351 = 5,970 um2. At the
starting utilization of 54 % the area is (3,100 + 5,970) / 0.54 = 16,800 um2. At 2.4 tall to 1
wide the width is the square root of 16,800 / 2.4, which is 83.7 um, and the height is 2.4 x 83.7 =
200.8 um. Rounded, the outline is 84 x 201 um, an area of 16,884 um2 at 53.7 % utilization. Two
stacked banks take 168 um of the 201 um height, and the two bank columns leave a centre channel of
84 - 2 x 16.72 = 50.6 um before halos. The outline is fixed at RTL freeze from the measured cell
area.

The project synthesis (``flow/scripts/synth.tcl``) maps the slice to 25,273 cells at ``LANES`` = 2
and 28,976 cells at ``LANES`` = 4. ``LANES`` is set to 2, the value nearest the estimate of 24,000
cells.

Top outline
-----------

The top is estimated at 18,000 cells, about 2,330 um2, with macros of 2 x (16.72 x 42) + 8.36 x 42 =
1,756 um2. Its outline follows from the slices. The top's measured cell count is recorded in runs/.

- The height is the south strip, the slice and the north strip, 52 + 201 + 23 = 276 um. The south
  strip is the 42 um height of the 256x64 macros with 5 um of halo above and below. The north strip
  holds the merge and the result registers.
- The row of four slices with three 10 um channels is 4 x 84 + 3 x 10 = 366 um wide.
- At 1.4 wide to 1 tall the width is 1.4 x 276 = 386 um, which leaves a 10 um channel at each end.

The outline is about 386 x 276 um (106,500 um2), of which the slices take 63 %. The whole block was
estimated at 4 x 24,000 + 18,000 = 114,000 cells and 23 macros.

The measured top is larger than the estimate, and its merge, with a buffer of eight beats for each
slice and a wire stage, a link buffer of seven beats and the port register for each result link,
holds 47 % of the top's flops. The floorplan therefore gives the north strip 0.4 of the strip
height, about the most that keeps the channels within 12 um. From slices of 89.42 x 211.68 um and
a south strip of at least 50.3 um (the macros and their halos), the strips take 50.3 / 0.6 = 84 um,
of which the north strip is 33.5 um, and the core is 296 um tall and 1.4 x 296 = 414 um wide, with
channels of 11.3 um. runs/ records the placed die.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the insertion delay of
the clock tree cancels. What is left of the period after the budget and the 28 ps of setup
uncertainty covers the register's clock-to-output or setup, its skew from the mean and the wire to
the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget, in and out
     - left in the period
   * - contribution links
     - south
     - 425 ps
     - 943 - 425 - 28 = 490 ps
   * - result links
     - north
     - 470 ps
     - 943 - 470 - 28 = 445 ps
   * - scheduler
     - south
     - 613 ps
     - 943 - 613 - 28 = 302 ps
   * - APB
     - west
     - 5 ns against ``apb_clk``
     - 10,000 - 5,000 - 28 = 4,972 ps
   * - every port in ``shift``
     - all
     - 5 ns
     - 4,972 ps

The scheduler ports are the tightest at about 300 ps, so their flops sit at the south edge next to
their pins. The port registers of every edge are balanced against the mean of the tree, within the
bound of the sign-off clock check, because their skew from the mean takes from the same 300 ps. A
port register that is late against the mean also loses hold margin on its input path, whose minimum
delay is zero.

SRAM timing
-----------

The macros' clock-to-output is 218 ps and their setup 50 ps in the typical view, which with the
10 % derate become 240 ps and 55 ps. A path from a bank read to the operand register keeps
943 - 28 - 240 = 675 ps for the bank select, the bypass multiplexer, the wire and the register's
setup. The metadata read to the accept decision has the same 675 ps. A path into a macro pin keeps
943 - 28 - 55 = 860 ps for the launch and the wire.

The arbitration loop and the bank multiplexer into the operand register are the expected critical
paths.

IR drop
-------

The static IR drop must stay within 3 % per rail, and the drops of the two levels add. The budget
is split 1.0 % in a slice and 2.0 % at the top. The top's grid carries the current of all four
slices and its own over the whole die, from the M9 feed points, while a slice's M5 and M6 straps
only spread the current from its M6 pins over 84 x 201 um, so the top takes the larger share. The
analysis uses 2.0 mW per 256x128, 1.2 mW per 256x64 and 0.8 mW per 256x32 at full access, which is
8.8 mW of macro power in each slice and 3.2 mW at the top.

Kit update margin
-----------------

The kit update will ban AOI and OAI cells of five or more inputs and all full-adder and majority
cells, and will add 12 % capacitance on M1 to M3 and 6 % on M4 and M5. The paths dominated by
lower-metal wire are the arbitration loop, the crossbar and the bank multiplexer. On those paths the
lower-metal wire is estimated to carry about a third of the delay, about 300 ps of a 900 ps path.
Twelve percent of that is 36 ps, and the M4 and M5 share adds a few more, so the frozen design keeps
at least 40 ps of setup slack at SS on those paths. Each synthesis counts the banned cells at each
level, so that the ECO's replacements stay within 10 % of instances, about 2,400 in a slice and
1,800 at the top at the estimated sizes.

SLVT cells are held to at most 32 % of the cells at each level.
