============================
Eucalyptus-CRE design review
============================

The architecture plan of the engine was reviewed against the requirements before design work
began, by reviewers who had no part in it. Each fault below was shown with a concrete failing case.
The first table holds the review's findings. The second holds later changes to the architecture,
each with the case that called for it, including the departures of the scheduler's RTL from the
plan. The third holds the counterexamples of the protocol models. Bench runs are named by their
plusargs, and ``make model`` runs the protocol models.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 32 24

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - high
     - A freed slot is reused exactly 63 allocations later and gets its old epoch back. Its first
       contribution finds an inactive slot with the same epoch and is dropped as stale, and so are the
       rest, so the chunk never completes and the slot and quota are lost.
     - The grant opens the slot. The top sends {slot, epoch, tenant} and the slice writes {open,
       tenant, epoch, no arrivals}. A contribution is accepted only by an open slot with its tenant
       and epoch.
     - Slot lifecycle model with the epoch wrap. ``+test=review``, one slot reused across the epoch
       wrap, and ``+test=models``, one free slot reused at once over the wrap.
   * - R2
     - high
     - After a core reset alone, a contribution with a pre-reset handle finds a swept slot with
       another epoch, takes it as reclaimed, completes it and returns it, while the never-used counter
       issues the same slot. Two chunks share the slot and the tenant's count underflows.
     - Slots open only at a grant. Handles granted before a core reset are void and ingress discards
       them. The residual aliasing of a straggler with a reissued {slot, epoch} is a stated limit.
     - ``+test=review``, a core reset in mid-traffic followed by stale-handle contributions, which
       are dropped and counted with no slot issued twice. ``+test=reset``, core reset in traffic.
   * - R3
     - high
     - Collective 9 is disabled or moved to another pool while slot 40 holds two of its four
       arrivals. The rest fail the lookup, the slot never completes, and the pool and quota lose it.
       A change of P or format in mid-chunk breaks the sum.
     - The enable bit and the pool are checked only at the grant. The tenant is fixed at the open,
       and P and the format by the first contribution, in the metadata. An APB abort closes a
       slot, and a release returns it (R29). The bitmap must not change under open chunks.
     - ``+test=review``, disable, move and change of P of a collective with open chunks, which
       finish, and an abort of a stuck slot.
   * - R4
     - high
     - Tenants 1 and 2 sit at a negative deficit while tenant 6, with quota 0, is retried every
       cycle. No cycle has every request refused for deficit, so no quantum is ever added and tenants
       1 and 2 starve. Idle tenants build unbounded credit.
     - A refill needs a request refused for deficit alone, and a tenant that cannot be granted for
       another reason does not hold it back unless it was granted in the last 1024 to 2048 cycles
       and still has credit (R28). A deficit saturates at its quantum.
     - ``+test=review``, a quota-0 tenant retried every cycle while two tenants sit below zero (38
       and 125 grants for quanta 8 and 24), and the saturated-slice case of R28.
   * - R5
     - medium
     - A request {tenant 3, collective 9} for a collective of tenant 5 charges tenant 3's quota, but
       the completion releases tenant 5's, which underflows.
     - The quota is released to the tenant recorded at the open. A contribution whose table tenant
       differs is dropped and counted, and the stuck slot is freed by an abort and a release. The
       request shadow holds no tenant, because it would cost about 6,000 cells, a third of the top.
     - ``+test=review``, a mismatched request tenant, with the counters checked and the open counts
       unchanged after the abort and its release.
   * - R6
     - high
     - Slot 9 completes with P = 2. The scrubber sees it dirty in cycle 202 and zeroes idle banks 0, 1
       and 3 before the completing contribution reads bank 3 in cycle 203, so result beat 3 loses the
       earlier sums.
     - A completing slot is marked dirty only after its last possible write-back, 8 cycles after its
       beat 0 read for FP32 and 12 for BF16 at four lanes, and 12 and 20 at two. A first
       contribution cancels a mark still pending for its slot (M6).
     - Slice pipeline model with the scrubber. ``+test=review``, completions while the scrubber
       clears every slot after reset, and ``+test=models``, a slot reused at once with every gap.
   * - R7
     - high
     - The result header carries the collective, but no tag, metadata word or return path holds it,
       and the 640-bit crossbar leaves only 3 spare tag bits.
     - The tag fields are spread over the beats, and the result header comes from the completing
       contribution (see R14).
     - Every bench run checks each result header field against the reference model, and
       ``+test=review`` checks all fields of completions after reset.
   * - R8
     - medium
     - A collective's chunks all use its home slice, so one collective runs at one beat per cycle
       while three slices idle.
     - None. A pool is one slice by design. Software spreads collectives over the pools, and the
       interface specification and integration notes say so.
     - ``+test=review`` records the rate of one collective alone, and ``+test=workload`` spreads
       collectives over the four pools.
   * - R9
     - medium
     - A BF16 contribution followed by FP32 ones locks the FP32 stream into a six-cycle period for
       four beats, because later beats stall one at a time against BF16 write-backs.
     - A contribution starts only when none of its four reads meets a write-back, and its beats then
       run without a stall.
     - Slice pipeline model. ``+test=mixed``, one BF16 contribution ahead of a run of FP32 ones on
       every link, with the FP32 rate checked.
   * - R10
     - high (not a fault)
     - The clock insertion delay was counted into the 613 ps output budgets, which then came out
       130 ps short.
     - None. Port budgets count from the mean clock arrival at the registers, so the insertion delay
       cancels. What remains is each port register's skew from the mean, which the clock check
       bounds, so the port registers of every edge are balanced.
     - Sign-off timing and clock checks at every corner.
   * - R11
     - high
     - The single-cycle arbitration loop has about 26 gate levels (tenant select, conditions, the
       four-lane chain, charge decode and the 12-bit deficit update), about 800 ps in SLVT against
       about 795 ps available, with nothing left for the kit update.
     - The eligibility bits are registered, the deficit and quota arithmetic moves to the cycle after
       the decision, and a tenant or slice granted in one cycle is not granted in the next. The loop
       keeps at least 40 ps of slack at SS in the frozen design.
     - Placed and signed-off timing of the arbitration loop, recorded in runs/.
   * - R12
     - high
     - With every link a FIFO and uniform destinations, head-of-line blocking caps a 4x4
       input-queued switch at about 0.655 per output, about 2.6 beats per cycle for the block.
     - The packet buffer keeps a queue per slice and sends slice i's contributions on link i when it
       can (interface rule). The crossbar carries the rest.
     - ``+test=workload`` measures the FP32 and BF16 rates under that rule (3.985 FP32 beats per
       cycle at four lanes), and ``+test=uniform`` records the rate of uniform destinations (2.15 to
       2.29 beats per cycle).
   * - R13
     - medium
     - At four grants per cycle the prefetch refills alone take every free-list SRAM cycle, and
       completions add 0.125 to 0.25 writes per cycle, so the push buffers overflow within 32 cycles.
     - A returned slot goes straight into its pool's prefetch buffer whenever that has room, and
       each prefetch buffer holds two words. Since a slice is not granted in consecutive cycles
       (R11), the port carries at most 0.5 reads and 0.25 writes per cycle (see also R23).
     - ``+test=review``, bursts of four grants per cycle with completions, with no busy refusal while
       free slots exist beyond the refill latency.

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 32 24

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R14
     - high
     - The tag of the plan carries {collective, P} with beat 1 beside 22 bits in every beat, which is
       37 bits in a 32-bit tag. A BF16 first contribution that completes (P = 1) also needs P at its
       decision in cycle t + 1, while its beat 1 leaves the input FIFO only in t + 2.
     - P goes in beat 0 and the collective in beat 1, each beside the 22 common bits, 29 and 30
       bits in all.
     - Every bench run checks the result headers. ``+test=directed``, sums of both formats with one
       to sixty-four participants. ``+test=review``, collectives 8, 127, 128, 200 and 255 with P = 64
       and P = 1.
   * - R15
     - high
     - The plan's input buffer holds two whole contributions. With four beats kept free for the
       ready loop, ready falls as soon as one contribution waits beside the one being read, so the
       next contribution is not complete when the current one ends its reads and a slice cannot take
       one beat per cycle.
     - The input FIFO holds three contributions (12 beats): four being read, four waiting and four
       for the loop.
     - ``+test=workload``, FP32 rate per lane of at least 0.975.
   * - R16
     - high
     - Both sides of every slice port are registered, so a sender sees the receiver's ready two
       cycles late and its own valid reaches the receiver two cycles late. A usual valid/ready
       handshake across the boundary either needs logic between the flops or drops up to four
       transfers into a full buffer.
     - ``in_ready``, ``out_ready`` and ``free_ready`` follow the four-transfer rule. The receiver takes
       every transfer, and its ready is high only while four more fit (five for ``free_ready``, R25).
     - ``+test=directed``, result backpressure, and the reference model's check in every run that
       no beat or return is lost.
   * - R17
     - medium
     - ``result_ready`` is captured into a port flop and ``result_valid`` comes from a flop. A beat that
       is offered while egress lowers ready cannot be held back without a path from the pin to the
       output flops inside the 470 ps budget.
     - ``result_ready`` drives the load enable of the result port register, and a link buffer of four
       beats with a registered head sits behind it, so the path from the pin stays inside the budget.
       A beat transfers where valid and ready are both 1, and the merge sends against registered
       credits from the link buffer.
     - ``+test=directed``, result backpressure and stall patterns of one and two cycles, with an
       egress model that takes a beat only where valid and ready are both 1.
   * - R18
     - high
     - The command port has no ready, and the slice's metadata port is shared with contributions, which
       use it in cycles t and t + 2. Grants to one slice in every cycle, with aborts among them, fill
       any command queue.
     - The top sends at most one command to a slice in any two consecutive cycles and has at most one
       abort outstanding per slice. A queue of four then never overflows.
     - Slice pipeline model, which fails on a queue overflow. ``+test=random``, aborts of stuck
       chunks in traffic.
   * - R19
     - high
     - A contribution completes slot 7, reading its metadata in cycle t and writing it closed in
       t + 2, and returns the slot. An abort of slot 7 reads the word in t + 1, finds it open, writes
       it closed in t + 3 and returns slot 7 again. The slot then stands twice in the free list.
     - A command takes the metadata port only in a cycle in which no contribution is being decided
       or starting, and a contribution does not start while a command for its slot is queued or in
       progress.
     - Slice pipeline model with ``COMMAND_GUARD`` (M4 and M5). ``+test=random``, aborts of stuck
       chunks in traffic. ``+test=review``, an abort swept over 31 cycle offsets around the last
       contribution of its slot, with the slot-return assertion of the slot channels, which stops a
       run on a slot returned while it is not out.
   * - R20
     - medium
     - The plan lets deficits go negative without a bound. A tenant holding 256 open BF16 chunks of 64
       participants is charged 256 x 63 x 8 = 129,024 after its last grant, and a wrapping register
       would turn that debt into credit.
     - The deficit is 12 bits signed and saturates at -2048. Debt beyond 2048 adder cycles is
       forgiven.
     - ``+test=directed``, deficit charges down to the floor and refills up to the quantum.
   * - R21
     - high
     - An APB access waits for ``ack`` when a core reset clears the core side. Nothing would answer the
       access, and a core side that came back with ``req`` still high would perform it a second time.
     - The APB side ends a waiting access with ``apb_pslverr`` as soon as its copy of ``core_ready``
       reads 0, and the sweeps hold ``core_ready`` low for at least 256 cycles, far longer than that
       copy needs.
     - ``+test=reset``, a core reset in every core cycle of an APB write, and an access of each port
       in the first cycle after each reset.
   * - R22
     - medium
     - The slice spaces the beats of a contribution by the format in its tag, but the chunk's format
       is fixed by its first contribution. A format change in mid-chunk mixes the two.
     - None in hardware. The format and the tenant of a collective must not change while it has open
       chunks (interface rule).
     - Not tested, as the rule is the software's.
   * - R23
     - medium
     - The plan sends a returned slot to the prefetch buffer only while the pool's list and push
       buffer are empty. In a burst every return then passes the single free-list port twice, as a
       write and again as a read, the port saturates at two grants per cycle and the refill reads
       starve.
     - A return goes into the prefetch buffer whenever that has room, as R13 proposed, and only the
       returns that find it full go through the list.
     - ``+test=review``, bursts of four requests per cycle with completions, 1.74 grants per cycle
       sustained.
   * - R24
     - high
     - With ``free_ready`` keeping five places (R25), the plan's push buffer of one word (four slots)
       can never raise ready, and the slices' returns stop.
     - The push buffer holds eight slots. It is written to the list one word at a time, and moves
       into the prefetch buffer, whole or in part, when the list is empty.
     - ``+test=review``, bursts with completions. Every bench run checks that each slot comes back
       to its pool.
   * - R25
     - high
     - ``free_ready`` comes from a flop inside the scheduler. A return can still arrive in each of the
       five cycles after the cycle that sets that flop, so under the four-transfer rule a fifth
       return meets a full push buffer and is lost.
     - ``free_ready`` is 1 only while the pool can take five more returns. The slice's side of the
       rule is unchanged.
     - Every bench run checks that no return is lost. ``+test=review``, bursts with completions.
   * - R26
     - low (not a fault)
     - A slice and a tenant granted in one cycle are refused in the next (R11), so four grants in
       one cycle happen only in alternate cycles, and the sustained rate is about two grants per
       cycle.
     - None. A chunk needs one grant, and the block completes at most one chunk per cycle (P = 1,
       FP32, four lanes), so two grants per cycle are enough.
     - ``+test=review``, bursts of four requests per cycle, 1.74 grants per cycle measured.
   * - R27
     - medium
     - A tenant is refused as busy in the cycle after its grant. When no one is granted in that
       cycle and another request is refused for deficit, the cycle triggers a refill, so refills
       come far more often than the exhaustion of the deficits would bring them. With a quota-0
       tenant retried every cycle, tenants of quanta 12 and 36 received 1143 and 1497 grants, a
       ratio of 1.31 to 1 for 3 to 1.
     - A refill no longer follows every cycle without a grant. It waits until no active tenant
       has credit (R28).
     - ``+test=review``, the quota-0 case of R4 and the saturated-slice case of R28.
   * - R28
     - high
     - Tenants A and B, with quanta 4 and 12 and quotas of 8, both keep requesting FP32 chunks of
       eight contributions in slice 0. A chunk costs 32 adder cycles and most cycles grant
       nothing, so while B is at its quota A is refused for deficit alone and gains its quantum in
       nearly every cycle. Each tenant replaces a finished chunk at once, and the quotas share the
       slice, 2504 and 2496 contributions in 40,000 cycles instead of 1 to 3.
     - A refill ends a round. It follows a decision that granted nothing and refused a request for
       deficit alone, when no active tenant has a positive deficit or the refused request's pool
       has no open slot, and never in two consecutive cycles. A tenant is active for 1024 to 2048
       cycles after its last grant, so a tenant with credit that is no longer granted stops
       holding the others back.
     - ``+test=review``, the saturated-slice case, with the ratio checked within 10% and the
       slice's rate with both tenants and with A alone. 1224 and 3776 contributions, 3.085 to 1,
       at 0.500 beats per cycle.
   * - R29
     - high
     - Slot 9 of pool 0 is granted to tenant T with epoch 5, one participant is late and software
       aborts the chunk. The abort returns slot 9 at once. If the pool next grants it 63 grants
       after its aborted grant, it has epoch 5 again, and when T receives it the late contribution
       matches slot, tenant and epoch. It joins the new chunk, the sum leaves one contribution
       early and wrong, and the last genuine contribution is dropped.
     - An abort closes the slot and holds it out of its pool, still charged to its tenant, and
       every contribution to a held slot is dropped as closed. A second command, ``RELEASE``,
       written once ingress has discarded the aborted handle's contributions, returns the slot and
       its quota. A release of a slot that is not held raises event 5. The slice command becomes a
       2-bit code and the metadata word gains a held bit.
     - Slot lifecycle model with ``ABORT_HOLD`` and ``RELEASE_GUARD`` (M7). ``+test=review``, a late
       contribution after 63 further grants of its pool, releases of slots that are not held,
       quota and ``FREE`` through abort and release, an abort and a release back to back, and a
       core reset with a held slot. ``+test=models``, aborts against open and completing slots,
       each followed by a release.
   * - R30
     - medium
     - The plan accepts 2 to 4 lanes, but at three lanes an FP32 beat still takes two passes, so
       the slice adds two elements per cycle, not the three that the requirements count on.
     - ``LANES`` is 2 or 4, and the elaboration of ``cre_slice`` stops with an error for any other
       value. The specification gives the read and write-back schedule for both (Slice pipeline).
       The block uses 2, the value nearer 24,000 cells.
     - Elaboration with ``LANES`` = 3 in Verilator and in the synthesis front end, which both stop.

Protocol model counterexamples
==============================

The models and their results are described in the protocol model document. Every counterexample
below is repeated by a bench case in ``+test=models``, and M7 in ``+test=review``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 32 24

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - M1
     - high
     - A straggler held while its pool makes 62 further grants meets its {slot, epoch} reissued and
       is accepted into the new chunk of the same tenant.
     - None in hardware for a completed chunk. It is a stated limit, and ingress never sends a
       contribution after its chunk has completed. An aborted chunk's slot is held until its
       release (R29).
     - Slot lifecycle model, which finds it without ``ALIAS_GUARD``. ``+test=models``, a straggler
       held across the epoch wrap of its pool.
   * - M2
     - high
     - A handle granted before a core reset is reissued after it, because the epoch counters
       restart, and a held contribution with that handle is accepted.
     - Ingress discards every handle granted before a core reset (interface rule). A pre-reset
       contribution is dropped as closed only when its {slot, epoch, tenant} differs from every
       open chunk.
     - Slot lifecycle model with ``RESET_STRAGGLER``. ``+test=models`` and ``+test=reset``,
       contributions with pre-reset handles after a core reset.
   * - M3
     - high
     - With no spacing between starts, a second contribution to one slot starts 3 cycles after the
       first and reads residue.
     - A contribution starts in cycle t only if t is at least the previous start plus 4s, with s the
       previous contribution's passes per beat.
     - Slice pipeline model with ``ISSUE_RULE``. ``+test=models``, contributions to one slot back to
       back on one link.
   * - M4
     - high
     - An abort that has left the queue and is being served no longer holds back a contribution to
       its slot, which starts and reads the word before the abort has written it.
     - A contribution waits while a command for its slot is in the input flop, queued or being
       served.
     - Slice pipeline model with ``COMMAND_GUARD``. ``+test=models``, an abort of a slot with a
       contribution to it waiting.
   * - M5
     - high
     - A command taken inside a contribution's window between metadata read and write sees the slot
       still open, and a completing contribution and an abort return the slot twice.
     - A command waits while a contribution to its slot is between its metadata read and write. The
       slice gives contributions the metadata port first and blocks per slot (R19).
     - Slice pipeline model with ``COMMAND_GUARD``. ``+test=models``, an abort meeting a completing
       contribution.
   * - M6
     - high
     - A delayed dirty mark, set after a fast reuse of the slot, zeroes the new chunk.
     - A first contribution cancels a mark still pending for its slot. Returning the slot at its
       mark would also do, and the model checks that variant.
     - Slice pipeline model with ``FREE_AT_MARK``. ``+test=models``, a free slot reused at once with
       every gap between contributions.
   * - M7
     - high
     - An abort that returns its slot at once lets the pool reissue the slot with the aborted epoch
       while a late contribution of the aborted chunk is still held by ingress, which is then
       accepted. A release written while such a contribution is held does the same.
     - The abort holds the slot, and software releases it only after ingress has dropped the
       aborted handle's contributions (R29).
     - Slot lifecycle model, which finds it without ``ABORT_HOLD`` or without ``RELEASE_GUARD``.
       ``+test=review``, a late contribution after 63 further grants of its pool.
