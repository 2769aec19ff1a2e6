============================
Eucalyptus-CRE design review
============================

The architecture plan of the engine was read three times against the requirements before design
work began, each reading looking for one kind of fault. Each fault below was shown with a concrete
failing case. The first table holds what those readings found. The second holds later changes to
the architecture, each with the case that called for it, including the departures of the
scheduler's RTL from the plan. The third holds the counterexamples of the protocol models.

Every row names the test or run that covers it and the last result that the repository records
for it. A row that no test or run covers in full is marked open, with what is missing.

Runs behind the results
=======================

Bench cases are named by their plusargs and by the title that the run prints for the case (case R2
is ``case R2: stale handles``). On the current RTL the whole bench passes: 16 of 16 items at the
top (``signoff run signoff/cre_top.toml --only lock,design,bench``, in CI at every commit) and 14
of 14 in the slice's sign-off signoff-slice-8 (at ``c605bbe``), whose gate-level check with the
slice's netlists inside the top's RTL passes 22 of 22. The top's gate-level runs (signoff-top-2 at
``bef7830`` and the run on route-1-top) were of the RTL before the port mends (R31 to R37); the
current top has no final netlist, so no gate-level run of it exists. A row's last column names
the run where its case last passed or failed, and a figure is the one that the run recorded
(``runs/``). A pass of the model stands for the ``make model`` run at ``f5ebffa``. The
block is built with two adder lanes (``LANES`` = 2), so every bench figure is for two lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - run
     - what it ran
     - result
   * - signoff-top-2, ``bench``
     - the ten bench runs of ``design.json`` on the RTL
     - Pass, 14 of 14 items.
   * - signoff-top-2, ``gatesim``
     - the ten bench runs on the top's netlists
     - 19 of 20 items. ``+test=models`` failed on the final netlist from every start state (seeds 1
       to 3 and all ones), because its abort sweep of an open slot did not reach both orders. The
       handshake from APB to core lands on other cycles there than in the RTL.
   * - ``--only gatesim`` on route-1-top
     - the ten bench runs on the top's netlists, with the abort sweeps widened to delays 19 to 46
     - Pass, 20 of 20 items. Both orders of both abort races are reached on the final netlist from
       every start state (runs/gatesim.rst).
   * - signoff-slice-4, ``gatesim``
     - nine bench runs with the slice's netlists inside the top's RTL
     - Pass, 18 of 18 items.
   * - ``make model`` at ``f5ebffa``
     - both protocol models and the one-slot copy of the pipeline model
     - No error, in 4,770,939, 1,467,595 and 310,378 states.
   * - signoff-slice-8, ``slack`` and ``clocks``; the top's flow at ``c605bbe``
     - timing and clocks of each level in both modes at every corner
     - The slice passes both. The top on the current RTL has no routed database: its flow stops
       at the global route's timing gate (runs/top-route.rst).

The rows that name ``+test=models`` take their gate-level result on the top from the gatesim run
on route-1-top.
The slice pipeline model runs at four lanes only. The protocol model document gives the size of
each model and what it leaves out.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 7 21 23 24 21

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - last result
   * - R1
     - high
     - A freed slot is reused exactly 63 allocations later and gets its old epoch back. Its first
       contribution finds an inactive slot with the same epoch and is dropped as stale, and so are the
       rest, so the chunk never completes and the slot and quota are lost.
     - The grant opens the slot. The top sends {slot, epoch, tenant} and the slice writes {open, tenant,
       epoch, no arrivals}. A contribution is accepted only by an open slot with its tenant and epoch.
     - Slot lifecycle model, with epochs 1 to 3 so that a slot comes back with its old epoch.
       ``+test=review``, case R1 R6, one free slot reused 70 times across the epoch wrap.
       ``+test=models``, one free slot reused at once over the wrap.
     - Pass, model and signoff-top-2.
   * - R2
     - high
     - After a core reset alone, a contribution with a pre-reset handle finds a swept slot with another
       epoch, takes it as reclaimed, completes it and returns it, while the never-used counter issues
       the same slot. Two chunks share the slot and the tenant's count underflows.
     - Slots open only at a grant. Handles granted before a core reset are void and ingress discards
       them. The residual aliasing of a straggler with a reissued {slot, epoch} is a stated limit.
     - ``+test=review``, case R2, a core reset in mid-traffic followed by 12 contributions with
       pre-reset handles, each expected to be dropped as closed, under the slot channels' assertion that
       stops a run on an open of a slot that is out. ``+test=reset``, a core reset alone in mid-traffic.
     - Pass, signoff-top-2.
   * - R3
     - high
     - Collective 9 is disabled or moved to another pool while slot 40 holds two of its four arrivals.
       The rest fail the lookup, the slot never completes, and the pool and quota lose it. A change of P
       or format in mid-chunk breaks the sum.
     - The enable bit and the pool are checked only at the grant. The tenant is fixed at the open, and P
       and the format by the first contribution, in the metadata. An APB abort closes a slot, and a
       release returns it (R29). The bitmap must not change under open chunks.
     - ``+test=review``, case R3, a collective with two open chunks disabled (a new request is refused
       as disabled), moved from pool 2 to pool 3 and given P = 5, with both chunks finishing, then an
       abort and a release of a stuck slot.
     - Pass, signoff-top-2.
   * - R4
     - high
     - Tenants 1 and 2 sit at a negative deficit while tenant 6, with quota 0, is retried every cycle.
       No cycle has every request refused for deficit, so no quantum is ever added and tenants 1 and 2
       starve. Idle tenants build unbounded credit.
     - A refill needs a request refused for deficit alone, and a tenant that cannot be granted for
       another reason does not hold it back unless it was granted in the last 1024 to 2048 cycles and
       still has credit (R28). A deficit saturates at its quantum.
     - ``+test=review``, case R4, a quota-0 tenant retried every cycle while tenants of quanta 8 and 24
       sit below zero. Each of the two must take at least 10 grants and the larger quantum more. Case
       R28.
     - Pass, signoff-top-2. The grant counts are printed by the run but not recorded.
   * - R5
     - medium
     - A request {tenant 3, collective 9} for a collective of tenant 5 charges tenant 3's quota, but the
       completion releases tenant 5's, which underflows.
     - The quota is released to the tenant recorded at the open. A contribution whose table tenant
       differs is dropped and counted, and the stuck slot is freed by an abort and a release. The
       request shadow holds no tenant, because it would cost about 6,000 cells, a third of the top.
     - ``+test=review``, case R5, a request of tenant 3 for a collective of tenant 5, with the drop
       counters and the open counts of both tenants checked before and after the abort and its release.
     - Pass, signoff-top-2.
   * - R6
     - high
     - Slot 9 completes with P = 2. The scrubber sees it dirty in cycle 202 and zeroes idle banks 0, 1
       and 3 before the completing contribution reads bank 3 in cycle 203, so result beat 3 loses the
       earlier sums.
     - A completing slot is marked dirty only after its last possible write-back, 8 cycles after its
       beat 0 read for FP32 and 12 for BF16 at four lanes, and 12 and 20 at two. A first contribution
       cancels a mark still pending for its slot (M6).
     - Slice pipeline model with the scrubber and the delayed marks, at four lanes. ``+test=review``,
       case R6 R7, completions while the scrubber clears every slot after reset, and the second case
       R13, which completes every slot of every pool in four orders. ``+test=models``, one free slot
       reused at once with every gap. The bench cases run at two lanes.
     - Pass, model and signoff-top-2.
   * - R7
     - high
     - The result header carries the collective, but no tag, metadata word or return path holds it, and
       the 640-bit crossbar leaves only 3 spare tag bits.
     - The tag fields are spread over the beats, and the result header comes from the completing
       contribution (see R14).
     - The reference model checks every field of every result header in every bench run.
       ``+test=review``, case R6 R7, completions of both formats after reset.
     - Pass, signoff-top-2.
   * - R8
     - medium
     - A collective's chunks all use its home slice, so one collective runs at one beat per cycle while
       three slices idle.
     - None. A pool is one slice by design. Software spreads collectives over the pools, and the
       interface specification and integration notes say so.
     - ``+test=review``, case R8, one collective alone, judged at no less than 0.9 of one slice's rate.
       ``+test=workload``, collectives spread over the four pools.
     - Pass. One collective ran at 0.502 beats per cycle (limit 0.45), and the four pools at 1.9973 FP32
       beats per cycle, signoff-top-2.
   * - R9
     - medium
     - A BF16 contribution followed by FP32 ones locks the FP32 stream into a six-cycle period for four
       beats, because later beats stall one at a time against BF16 write-backs.
     - A contribution starts only when none of its four reads meets a write-back, and its beats then run
       without a stall.
     - Slice pipeline model at four lanes, which checks the start rule against bank and port conflicts
       but not rate. ``+test=mixed``, one BF16 contribution ahead of six FP32 ones on every link, with
       the slowest FP32 run judged at 0.95 of the slice's rate, at two lanes.
     - Open. ``+test=mixed`` passed at 2.0 FP32 beats per cycle for the block (signoff-top-2), but at
       two lanes no read can meet a write-back, so the run passes with or without the fix (mutants 20
       and 98 survive, runs/mutants.rst). A mixed-format rate run at four lanes is missing.
   * - R10
     - high (not a fault)
     - The clock insertion delay was counted into the 613 ps output budgets, which then came out 130 ps
       short.
     - None. Port budgets count from the mean clock arrival at the registers, so the insertion delay
       cancels. What remains is each port register's skew from the mean, which the clock check bounds,
       so the port registers of every edge are balanced.
     - Sign-off ``slack`` check, with the port budgets of ``flow/sdc/cre_top.func.sdc`` counted from the
       mean clock arrival, and ``clocks`` check of each port register's skew from the mean, both modes
       at every corner. ``make report-cre_top`` measures the same skew by edge.
     - Open. The slice passes both (signoff-slice-4, port registers within 21.0 ps of the mean). The top
       failed both on signoff-top-2, with port registers up to 157.8 ps from the mean against 47.15 ps
       (267 of 1,442 over) and output setup -150.0 ps at ``sched_gnt_handle[54]``. On the second pass
       (signoff-top-3) one port register of 1,443 stands 50.5 ps from the mean, output setup misses
       by 11.3 ps at ``scan_out[16]``, and ``make report-cre_top`` fails at SS (north -48.5 ps, west
       +53.1 ps) and passes at TT and FF. A passing run of the top is missing.
   * - R11
     - high
     - The single-cycle arbitration loop has about 26 gate levels (tenant select, conditions, the
       four-lane chain, charge decode and the 12-bit deficit update), about 800 ps in SLVT against about
       795 ps available, with nothing left for the kit update.
     - The eligibility bits are registered, the deficit and quota arithmetic moves to the cycle after
       the decision, and a tenant or slice granted in one cycle is not granted in the next. The loop
       keeps at least 40 ps of slack at SS in the frozen design.
     - Setup timing of the top at SS, after placement (runs/placement.rst, runs/top-route.rst) and in
       the sign-off ``slack`` check.
     - Open. Placement meets every path of the top with +42.3 ps at SS and ideal clocks (place-15-top at
       ``96f65c9``). On the routed first pass, sign-off missed setup by 111.3 ps at 91 endpoints, the
       worst in a link's ingress (signoff-top-2); on the second pass it misses by 1.8 ps at one
       endpoint of the request stage (signoff-top-3), and the loop's own slack is not reported. A
       routed and signed-off slack of at least 40 ps on the loop is missing.
   * - R12
     - high
     - With every link a FIFO and uniform destinations, head-of-line blocking caps a 4x4 input-queued
       switch at about 0.655 per output, about 2.6 beats per cycle for the block.
     - The packet buffer keeps a queue per slice and sends slice i's contributions on link i when it can
       (interface rule). The crossbar carries the rest.
     - ``+test=workload``, slice i's chunks on link i, with the FP32 and BF16 rates judged at 0.975 and
       0.4875 beats per cycle per lane. ``+test=uniform``, every contribution to a random slice on a
       random link, with its rate recorded and not judged.
     - Pass at two lanes. FP32 1.9973 and BF16 0.992 beats per cycle for the block (0.9987 and 0.496 per
       lane), and 1.65 for uniform destinations, signoff-top-2. No rate at four lanes is recorded.
   * - R13
     - medium
     - At four grants per cycle the prefetch refills alone take every free-list SRAM cycle, and
       completions add 0.125 to 0.25 writes per cycle, so the push buffers overflow within 32 cycles.
     - A returned slot goes straight into its pool's prefetch buffer whenever that has room, and each
       prefetch buffer holds two words. Since a slice is not granted in consecutive cycles (R11), the
       port carries at most 0.5 reads and 0.25 writes per cycle (see also R23).
     - ``+test=review``, case R13, 900 requests on each of four lanes with completions, where the
       reference model fails the run on any busy refusal without a reason (quota, a pool empty within
       the refill latency, a grant in the cycle before). The second case R13 holds all 256 slots of
       every pool and grants them again from the free lists.
     - Pass, 1.614 grants per cycle sustained, signoff-top-2.

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 4 7 21 23 24 21

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - last result
   * - R14
     - high
     - The tag of the plan carries {collective, P} with beat 1 beside 22 bits in every beat, which is 37
       bits in a 32-bit tag. A BF16 first contribution that completes (P = 1) also needs P at its
       decision in cycle t + 1, while its beat 1 leaves the input FIFO only in t + 2.
     - P goes in beat 0 and the collective in beat 1, each beside the 22 common bits, 29 and 30 bits in
       all.
     - Result headers in every bench run. ``+test=directed``, sums of both formats with one to
       sixty-four participants. ``+test=review``, case R14, collectives 8, 127, 128, 200 and 255 with 64
       participants and with one, in both formats.
     - Pass, signoff-top-2.
   * - R15
     - high
     - The plan's input buffer holds two whole contributions. With four beats kept free for the ready
       loop, ready falls as soon as one contribution waits beside the one being read, so the next
       contribution is not complete when the current one ends its reads and a slice cannot take one beat
       per cycle.
     - The input FIFO holds three contributions (12 beats): four being read, four waiting and four for
       the loop.
     - ``+test=workload``, with the FP32 rate judged at 0.975 beats per cycle per lane.
     - Open. Pass at two lanes, 0.9987 beats per cycle per lane (signoff-top-2). At two lanes a slice
       takes one beat every other cycle, so the failing case of one beat per cycle is not run. A
       workload run at four lanes is missing.
   * - R16
     - high
     - Both sides of every slice port are registered, so a sender sees the receiver's ready two cycles
       late and its own valid reaches the receiver two cycles late. A usual valid/ready handshake across
       the boundary either needs logic between the flops or drops up to four transfers into a full
       buffer.
     - ``in_ready``, ``out_ready`` and ``free_ready`` follow the four-transfer rule. The receiver takes
       every transfer, and its ready is high only while four more fit (five for ``free_ready``, R25).
     - ``+test=directed``, result backpressure, with result ready held low at random and for 120 and 80
       cycles on two links. The reference model checks in every run that no beat or slot return is lost.
     - Pass, signoff-top-2.
   * - R17
     - medium
     - ``result_ready`` is captured into a port flop and ``result_valid`` comes from a flop. A beat that
       is offered while egress lowers ready cannot be held back without a path from the pin to the
       output flops inside the 470 ps budget.
     - ``result_ready`` drives the load enable of the result port register, and a link buffer of seven
       beats with a registered head sits behind it, so the path from the pin stays inside the budget. A
       beat transfers where valid and ready are both 1, and the merge sends against registered credits
       from the link buffer.
     - ``+test=directed``, four result stall patterns of one and two cycles, with an egress model that
       takes a beat only where valid and ready are both 1. Each pattern must hold at least one beat.
     - Pass, signoff-top-2.
   * - R18
     - high
     - The command port has no ready, and the slice's metadata port is shared with contributions, which
       use it in cycles t and t + 2. Grants to one slice in every cycle, with aborts among them, fill
       any command queue.
     - The top sends at most one command to a slice in any two consecutive cycles and has at most one
       abort or release outstanding per slice, a release until its slot return leaves the slice or
       its event 5 is raised. The slice keeps one slot-return place for that release, so the release
       never waits for ``free_ready``. A queue of four then never overflows.
     - Slice pipeline model at four lanes, with the top under the command spacing rule, which fails on a
       command queue overflow. ``+test=coverage``, four aborts to slice 0 while four lanes ask for it in
       every cycle, with the 160 grants and the counters checked.
     - Pass, model and signoff-top-2. The queue never held two commands in the bench
       (runs/coverage.rst).
   * - R19
     - high
     - A contribution completes slot 7, reading its metadata in cycle t and writing it closed in t + 2,
       and returns the slot. An abort of slot 7 reads the word in t + 1, finds it open, writes it closed
       in t + 3 and returns slot 7 again. The slot then stands twice in the free list.
     - A command takes the metadata port only in a cycle in which no contribution is being decided or
       starting, and a contribution does not start while a command for its slot is queued or in
       progress.
     - Slice pipeline model with ``COMMAND_GUARD`` (M4 and M5). ``+test=review``, case R19, an abort
       swept over 31 cycle offsets around the last contribution of its slot, which must reach both
       orders, under the slot channels' assertion that stops a run on a slot returned while it is not
       out.
     - Pass, model and signoff-top-2. The case also passed in the gate-level checks of signoff-top-2
       and of route-1-top.
   * - R20
     - medium
     - The plan lets deficits go negative without a bound. A tenant holding 256 open BF16 chunks of 64
       participants is charged 256 x 63 x 8 = 129,024 after its last grant, and a wrapping register
       would turn that debt into credit.
     - The deficit is 12 bits signed and saturates at -2048. Debt beyond 2048 adder cycles is forgiven.
     - ``+test=directed``, 270 dropped BF16 contributions that charge a tenant down to the floor,
       requests of that tenant refused for deficit, and refills up to the quantum, with every deficit
       read back against the reference model's bounds.
     - Pass, signoff-top-2.
   * - R21
     - high
     - An APB access waits for ``ack`` when a core reset clears the core side. Nothing would answer the
       access, and a core side that came back with ``req`` still high would perform it a second time.
     - The APB side ends a waiting access with ``apb_pslverr`` as soon as its copy of ``core_ready``
       reads 0, and the sweeps hold ``core_ready`` low for at least 256 cycles, far longer than that
       copy needs.
     - ``+test=reset``, a QUOTA write during a core reset, which must end with ``apb_pslverr``, and a
       core reset placed at every second core cycle of a quota write (offsets 0, 2, 4 and on to two past
       the write's length). Each access must end, and may take effect only when it ends without an
       error. A contribution on link 0 and a request on lane 1 wait for the first cycle after a core
       reset, and an APB read follows the APB reset at once.
     - Open in part. Pass, signoff-top-2. The core reset is never placed in the odd core cycles of the
       write, because the case steps its offset by 2. A run over every core cycle is missing.
   * - R22
     - medium
     - The slice spaces the beats of a contribution by the format in its tag, but the chunk's format is
       fixed by its first contribution. A format change in mid-chunk mixes the two.
     - None in hardware. The format and the tenant of a collective must not change while it has open
       chunks (interface rule).
     - None.
     - Open. Not tested. The rule binds the software, and no case changes the format of a collective
       with open chunks, so the outcome in hardware is not shown.
   * - R23
     - medium
     - The plan sends a returned slot to the prefetch buffer only while the pool's list and push buffer
       are empty. In a burst every return then passes the single free-list port twice, as a write and
       again as a read, the port saturates at two grants per cycle and the refill reads starve.
     - A return goes into the prefetch buffer whenever that has room, as R13 proposed, and only the
       returns that find it full go through the list.
     - ``+test=review``, case R13, bursts of four requests per cycle with completions, where a busy
       refusal without a reason fails the run.
     - Pass, 1.614 grants per cycle sustained, signoff-top-2.
   * - R24
     - high
     - With ``free_ready`` keeping five places (R25), the plan's push buffer of one word (four slots)
       can never raise ready, and the slices' returns stop.
     - The push buffer holds eight slots. It is written to the list one word at a time, and moves into
       the prefetch buffer, whole or in part, when the list is empty.
     - ``+test=review``, both cases R13, bursts with completions and every slot of every pool returned
       and granted again. Every bench run compares the free count of every pool with the reference
       model.
     - Pass, signoff-top-2.
   * - R25
     - high
     - ``free_ready`` comes from a flop inside the scheduler. A return can still arrive in each of the
       five cycles after the cycle that sets that flop, so under the four-transfer rule a fifth return
       meets a full push buffer and is lost.
     - ``free_ready`` is 1 only while the pool can take five more returns. The slice's side of the rule
       is unchanged.
     - Every bench run compares the free counts with the reference model, so a lost return fails it.
       ``+test=review``, case R13, bursts with completions.
     - Pass, signoff-top-2.
   * - R26
     - low (not a fault)
     - A slice and a tenant granted in one cycle are refused in the next (R11), so four grants in one
       cycle happen only in alternate cycles, and the sustained rate is about two grants per cycle.
     - None. A chunk needs one grant, and the block completes at most one chunk per cycle (P = 1, FP32,
       four lanes), so two grants per cycle are enough.
     - ``+test=review``, case R13, which records the sustained grant rate.
     - Pass, 1.614 grants per cycle, signoff-top-2.
   * - R27
     - medium
     - A tenant is refused as busy in the cycle after its grant. When no one is granted in that cycle
       and another request is refused for deficit, the cycle triggers a refill, so refills come far more
       often than the exhaustion of the deficits would bring them. With a quota-0 tenant retried every
       cycle, tenants of quanta 12 and 36 received 1143 and 1497 grants, a ratio of 1.31 to 1 for 3 to
       1.
     - A refill no longer follows every cycle without a grant. It waits until no active tenant has
       credit (R28).
     - ``+test=review``, case R4 and case R28.
     - Pass, 3.085 to 1 for quanta of 3 to 1, signoff-top-2.
   * - R28
     - high
     - Tenants A and B, with quanta 4 and 12 and quotas of 8, both keep requesting FP32 chunks of eight
       contributions in slice 0. A chunk costs 32 adder cycles and most cycles grant nothing, so while B
       is at its quota A is refused for deficit alone and gains its quantum in nearly every cycle. Each
       tenant replaces a finished chunk at once, and the quotas share the slice, 2504 and 2496
       contributions in 40,000 cycles instead of 1 to 3.
     - A refill ends a round. It follows a decision that granted nothing and refused a request for
       deficit alone, when no active tenant has a positive deficit or the refused request's pool has no
       open slot, and never in two consecutive cycles. A tenant is active for 1024 to 2048 cycles after
       its last grant, so a tenant with credit that is no longer granted stops holding the others back.
     - ``+test=review``, case R28, tenants of quanta 4 and 12 on slice 0 for 40,000 cycles, with the
       ratio judged between 2.7 and 3.3 and the slice's rate at no less than 0.45 beats per cycle, with
       both tenants and with the smaller one alone.
     - Pass, 3.085 to 1, signoff-top-2. The contribution counts and the slice's rate are printed but not
       recorded.
   * - R29
     - high
     - Slot 9 of pool 0 is granted to tenant T with epoch 5, one participant is late and software aborts
       the chunk. The abort returns slot 9 at once. If the pool next grants it 63 grants after its
       aborted grant, it has epoch 5 again, and when T receives it the late contribution matches slot,
       tenant and epoch. It joins the new chunk, the sum leaves one contribution early and wrong, and
       the last genuine contribution is dropped.
     - An abort closes the slot and holds it out of its pool, still charged to its tenant, and every
       contribution to a held slot is dropped as closed. A second command, ``RELEASE``, written once
       ingress has discarded the aborted handle's contributions, returns the slot and its quota. A
       release of a slot that is not held raises event 5. The slice command becomes a 2-bit code and the
       metadata word gains a held bit.
     - Slot lifecycle model with ``ABORT_HOLD`` and ``RELEASE_GUARD`` (M7). ``+test=review``, four cases
       R29: a late contribution after 63 further grants of its pool, releases of slots that are not held
       with the quota through abort and release, an abort and a release back to back, and a core reset
       with a held slot. ``+test=models``, aborts against open and completing slots, each followed by a
       release.
     - Pass, model and signoff-top-2. Without either switch the model finds the late contribution
       accepted (457,965 and 213,656 states). Pass at gate level on route-1-top (``--only gatesim``,
       20 of 20).
   * - R30
     - medium
     - The plan accepts 2 to 4 lanes, but at three lanes an FP32 beat still takes two passes, so the
       slice adds two elements per cycle, not the three that the requirements count on.
     - ``LANES`` is 2 or 4, and the elaboration of ``cre_slice`` stops with an error for any other
       value. The specification gives the read and write-back schedule for both (Slice pipeline). The
       block uses 2, the value nearer 24,000 cells.
     - Elaboration of ``cre_slice`` with ``LANES`` = 3 in Verilator (``--lint-only -GLANES=3``) and in
       the synthesis front end (``read_slang -G LANES=3``). Synthesis at two and four lanes (lanes-2,
       lanes-4).
     - Both elaborations stopped with the error at ``c3fd6b7``. That run is recorded in the commit's
       message only, and no make target repeats it. Two lanes gave 25,136 cells against 28,976 at four
       (runs/synthesis-lanes.rst).
   * - R31
     - high
     - An abort or a release written for a chunk that completes meanwhile reaches the slice after its
       slot has been granted to the next chunk, and closes and holds that chunk, whose contributions
       are then dropped as closed.
     - ``ABORT`` and ``RELEASE`` carry the handle's epoch, and the slice acts only on a slot open or
       held with it (M8).
     - ``+test=stale_abort``, an abort started 0 to 36 cycles after the completing contribution and a
       release 400 cycles later, then the next chunk of the slot, and aborts and releases naming the
       right and a wrong epoch of an open chunk.
     - Pass, bench at ``6d69d70`` (``--only lock,design,bench``, 16 of 16). Failed at ``8b766b9``.
   * - R32
     - high
     - A result link that egress holds still counts as free and is given the next result, which
       cannot move, so its slice sends nothing more and the crossbar stops every link behind it.
     - A link is given a result only while it has room for all four beats, and its buffer holds seven
       beats so that it still sends one beat per cycle (Result path).
     - ``+test=held_link``, four slices' traffic on random links with one result link held for 8,000
       cycles, at least 300 results meanwhile.
     - Pass, bench at ``6d69d70``. Failed at ``8b766b9`` (28 results).
   * - R33
     - high
     - A slot returned at completion is granted again with the same epoch 63 grants later while the
       first chunk's result still waits in a held link, and the two results, with one header, leave
       in the opposite order.
     - A returned slot waits in its pool's return queue until its result has reached the merge, and
       a grant skips each epoch that a result of that slot still in the block holds (Slot allocator).
     - ``+test=same_header``, one slot cycling per pool while each result link in turn is held for
       3,000 cycles, every sum checked against its chunk. ``+test=result_epoch``, each pool's slot
       granted again 31, 55, 63 and 47 grants after its own result, which a held link keeps, with
       the model refusing an epoch that such a result holds. ``+test=result_places``, a result of
       each pool in every place of its result lists while its slot is granted again 47 grants later.
     - Pass, bench at ``6d69d70``. Failed at ``8b766b9``. ``result_epoch`` passes at ``9abdff1``
       and ``result_places`` at ``18fa3bb``.
   * - R34
     - medium
     - An APB access that starts in the first ``apb_pclk`` cycle after an APB reset finds the APB
       copy of ``core_ready`` reset to 0 and ends with an error.
     - The synchronizers of ``ack`` and ``core_ready`` are outside the APB reset.
     - ``+test=apb_reset_edge``, reads and writes starting one to three cycles after the release at
       three phases of the release, and the ``reset`` test without its retry of such accesses.
     - Pass, bench at ``6d69d70`` and ``make xcheck``. Failed at ``8b766b9``.
   * - R35
     - medium
     - A release at the head of a slice's command queue waits for room in the slot-return FIFO while
       ``free_ready`` is 0, and the opens behind it overflow the queue.
     - A contribution starts only while one slot-return place stays free for a release, and the top
       sends no abort or release to a slice while a release to it is outstanding (Commands).
     - ``make slice-bench``, the slice alone at its ports at four and two lanes, with ``free_ready``
       held at 0 behind a full FIFO.
     - Pass at ``6d69d70``. Failed at ``8b766b9`` (three opens lost).
   * - R36
     - medium
     - 36 of the 40 scan pins stood on the south and north edges, where the requirements put scan on
       the west edge.
     - Every scan pin is placed on the west edge, and ``make check-floorplan-top`` holds every port to
       its edge. The scan pins carry nothing in functional operation and have a nominal 200 ps
       outside the block in that mode.
     - ``make check-floorplan-top`` on the top's placement.
     - Pass on trial placements (runs/placement.rst); the laid-out top still has the old pins.
   * - R37
     - high
     - Egress holds every result link, so a release to slice 0 stays outstanding and the next
       ``RELEASE`` access waits in the configuration path. An APB reset of 4 ``apb_pclk`` cycles
       ends that access, and a read of ``QUOTA[5]`` starts in the first cycle after it. When the
       links move, the held release is issued and its ``ack`` ends the read with data 0. The read
       is never performed, and a write in its place is lost.
     - The scheduler flags a command that it holds behind an outstanding release, and the
       configuration path withdraws such a command, never to be issued, when ``req`` falls before
       ``ack``. A command already raised is issued within three cycles, so 4 ``apb_pclk`` cycles
       are a fixed minimum for ``apb_presetn`` (Resets).
     - ``+test=apb_reset_hold``, the case above with a read of ``QUOTA[5]`` and again with a write
       of 77, the access checked to end long before the links move and every held chunk then
       released once against the drop counters.
     - Pass, bench at ``fc42a46`` (``--only lock,design,bench``, 16 of 16). Failed at ``271a16b``.

Protocol model counterexamples
==============================

The models and their results are described in the protocol model document. Every counterexample
below but M8 is repeated by a bench case in ``+test=models``, and M7 in ``+test=review``.

.. list-table::
   :header-rows: 1
   :widths: 4 7 21 23 24 21

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - last result
   * - M1
     - high
     - A straggler held while its pool makes 62 further grants meets its {slot, epoch} reissued and is
       accepted into the new chunk of the same tenant.
     - None in hardware for a completed chunk. It is a stated limit, and ingress never sends a
       contribution after its chunk has completed. An aborted chunk's slot is held until its release
       (R29).
     - Slot lifecycle model, which finds it without ``ALIAS_GUARD``. ``+test=models``, a straggler held
       across 62 further grants of its pool. The case prints whether the straggler was accepted or
       dropped and allows either, as the limit states.
     - Pass, model with the guard and signoff-top-2. The run without the guard is described in the
       protocol model document with no figure.
   * - M2
     - high
     - A handle granted before a core reset is reissued after it, because the epoch counters restart,
       and a held contribution with that handle is accepted.
     - Ingress discards every handle granted before a core reset (interface rule). A pre-reset
       contribution is dropped as closed only when its {slot, epoch, tenant} differs from every open
       chunk.
     - Slot lifecycle model with ``RESET_STRAGGLER``. ``+test=models``, four pre-reset handles after a
       core reset of minimum length, which meet a closed slot, another epoch, another tenant and an
       equal open chunk, with each drop counted. ``+test=reset``, a core reset in mid-traffic.
     - Pass, model and signoff-top-2.
   * - M3
     - high
     - With no spacing between starts, a second contribution to one slot starts 3 cycles after the first
       and reads residue.
     - A contribution starts in cycle t only if t is at least the previous start plus 4s, with s the
       previous contribution's passes per beat.
     - Slice pipeline model with ``ISSUE_RULE``, at four lanes. ``+test=models``, contributions to one
       slot back to back on one link and on several links at once, at two lanes.
     - Pass, model and signoff-top-2.
   * - M4
     - high
     - An abort that has left the queue and is being served no longer holds back a contribution to its
       slot, which starts and reads the word before the abort has written it.
     - A contribution waits while a command for its slot is in the input flop, queued or being served.
     - Slice pipeline model with ``COMMAND_GUARD``. ``+test=models``, an abort of an open slot against
       its first contribution, swept over 28 delays, which must reach both orders.
     - Pass, model and signoff-top-2. Pass at gate level on route-1-top (``--only gatesim``, 20 of
       20), where the order turns between delays 39 and 40.
   * - M5
     - high
     - A command taken inside a contribution's window between metadata read and write sees the slot
       still open, and a completing contribution and an abort return the slot twice.
     - A command waits while a contribution to its slot is between its metadata read and write. The
       slice gives contributions the metadata port first and blocks per slot (R19).
     - Slice pipeline model with ``COMMAND_GUARD``. ``+test=models``, an abort against the completing
       contribution, swept over 28 delays. ``+test=review``, case R19.
     - Pass, model and signoff-top-2.
   * - M6
     - high
     - A delayed dirty mark, set after a fast reuse of the slot, zeroes the new chunk.
     - A first contribution cancels a mark still pending for its slot. Returning the slot at its mark
       would also do, and the model checks that variant.
     - ``+test=models``, a completed slot reopened and refilled at once in eight steps, and one free
       slot reused at once with every gap. The pipeline model runs only the other rule
       (``FREE_AT_MARK``), so the rule of the RTL rests on these cases.
     - Pass, model with ``FREE_AT_MARK`` and signoff-top-2.
   * - M7
     - high
     - An abort that returns its slot at once lets the pool reissue the slot with the aborted epoch
       while a late contribution of the aborted chunk is still held by ingress, which is then accepted.
       A release written while such a contribution is held does the same.
     - The abort holds the slot, and software releases it only after ingress has dropped the aborted
       handle's contributions (R29).
     - Slot lifecycle model, which finds it without ``ABORT_HOLD`` or without ``RELEASE_GUARD``.
       ``+test=review``, a late contribution after 63 further grants of its pool.
     - Pass. Without ``ABORT_HOLD`` the model finds it in 457,965 states and without ``RELEASE_GUARD``
       in 213,656, and with both it ends with no error (``c382865``). The case passed in signoff-top-2.
   * - M8
     - high
     - An abort written for a chunk that has completed reaches the slice after the slot has been
       granted to the next chunk, and closes that chunk, which then never completes.
     - ``ABORT`` and ``RELEASE`` carry the epoch of the chunk's handle, and the slice acts only on a
       slot open or held with that epoch.
     - Slot lifecycle model, which finds it without ``ABORT_EPOCH``.
     - Pass, model (``f5ebffa``), and without ``ABORT_EPOCH`` the model finds it in 386 states.
       ``+test=stale_abort`` (R31) passes in the bench at ``6d69d70``.
