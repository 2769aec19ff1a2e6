Mutants of the top's bench
==========================

``signoff run signoff/cre_top.toml --only mutants`` draws 30 mutants over all modules and 20 more
in control logic and runs the bench runs against each. The first run, on commit 708a265's bench,
caught 21 of 30 and 15 of 20. New cases then went into the directed and review runs: a readback of
quota and quantum values with bit 3 clear and the deficits after two refills, a request for every
collective right after a core reset expecting the disabled status, and a case that holds all 256
slots of every pool, completes them in four orders and grants all 1,024 again with exact free and
open counts.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - time
   * - 708a265
     - 21
     - 15
     - 678 s at -j 8
   * - c1f2428
     - 24
     - 16
     - 1,046 s at -j 5 in CI
   * - 1c3fead
     - 24
     - 16
     - 2,816 s at -j 6

The cases added after the first run caught four survivors: the collective shadow's enable, the
scrubber's lowest-slot search, tenant 0's quantum bit 3 and pool 2's free-list head pointer.

Run on the integrated design
----------------------------

Commit 1c3fead brought the abort hold and release, the deficit round-robin rounds, the registered
FIFO heads, the crossbar and merge wire stages and the valid/ready result links. The draw was taken
again with ``signoff run signoff/cre_top.toml --out build/signoff-mutants --only mutants -j 6`` on an
unchanged bench and gave the same figures as before, with ten survivors. The mutant check's own
runs of the unmutated bench passed all ten runs.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2816 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Each survivor was worked through against what the ports show in every cycle, including ready after
a reset release and data while valid is low. None changes a port value under the rules of the
interface specification, so no new case was added in this round. The bench is two adder lanes
wide (``LANES`` = 2), and the cycle figures below are for that width. The cycle t is a
contribution's beat-0 bank and metadata read, and s its start.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - mutant
     - draw
     - change
     - why no port sees it
   * - 3
     - all
     - slice 1's reset synchronizer, first stage stuck at 1
     - Slice 1 leaves reset one cycle after the top instead of two, and its metadata sweep ends one
       cycle before the other slices' sweeps. ``core_ready`` waits for the top's sweep and for every
       slice's first ``in_ready``, so it rises in the same cycle, and so do ``contrib_ready`` and
       ``sched_req_ready``. Assertion is unchanged, because both stages still clear asynchronously,
       and ``test_mode`` bypasses the synchronizer.
   * - 5
     - all
     - slice 3's bank 2 seen as busy in every cycle
     - Bank 2 reads the scrub slot in every idle cycle and is never scrubbed, so slice 3's scrubber
       never finishes a slot and stays on the lowest dirty slot until a first contribution clears it.
       The operand register loads bank data only in the cycle after a beat's own read, and a first
       contribution adds to -0, so the unscrubbed words are never read.
   * - 8
     - all
     - inverted clock at the clock gate of slice 2's input-buffer entry 3
     - The entry loads on the falling edge of the cycle in which it is written, half a cycle early,
       with the same value. It is read only after the push is counted: a contribution starts with
       all four beats waiting, and the operand register loads only on a pop, which never points at
       an entry being written.
   * - 18
     - all
     - slice 2's scrubber keeps its slot only in the cycle of a clear of that slot
     - The scrubber gives up its slot in every other cycle, so it finishes a slot only when all four
       banks are idle at once. When a first contribution clears the slot being scrubbed in t + 2,
       the scrubber writes zero to the slot's idle banks once more in t + 3. The contribution's first
       write-back comes in t + 6 (FP32) or t + 8 (BF16) and it adds to -0, so those zeros are
       overwritten before anything reads them.
   * - 19
     - all
     - the free-list SRAM's enable stuck at 1
     - The macro repeats its last access in every idle cycle. A repeated write stores the same word
       at the same address. A repeated access changes the macro's read data only in cycles in which
       the pool does not take it, because the pool takes read data only in the cycle after its own
       read. Before the first access after a reset the access repeated is an old or a
       random one, but every list is empty then and each list word is written before it is read.
   * - 20
     - all
     - slice 1's BF16 starts reserve no write-back cycles
     - After a BF16 start in s, the next start comes in s + 16 or later and reads bank k in
       s + 17 + 2k or later, after the BF16 write-back to bank k in s + 4k + 9. At two lanes no
       read can meet a write-back, so the reservation only matters at four lanes.
   * - 98
     - control
     - slice 1's write-back reservations cleared in every cycle out of reset
     - As mutant 20, for both formats. After an FP32 start in s the next start reads bank k in
       s + 2k + 9 (FP32) or s + 4k + 9 (BF16) or later, after the write-back in s + 2k + 7.
   * - 99
     - control
     - slice 3 never marks a completed slot dirty
     - Less scrubbing only. The stale sums are never read, because a first contribution adds to -0.
   * - 106
     - control
     - pool 2's ``free_ready`` is 1 in reset instead of 0
     - Slice 2 is in reset over the same cycles with ``free_valid`` at 0, and it leaves reset two
       cycles after the top, when the flop already holds the value it has out of reset (1 with an
       empty push buffer).
   * - 107
     - control
     - the clock gate of slice 2's free FIFO entry 1 enabled in every cycle
     - The entry is popped in the cycle after its write while the slice's copy of ``free_ready`` is 1,
       and the edge that pops it is the first that overwrites it. It is corrupted only when
       ``free_ready`` is low in that cycle and a later decision of slice 2 (a contribution, abort or
       release) has already changed the push data. Pool 2 lowers ``free_ready`` only while a fourth
       return waits for the list port with a full prefetch buffer, for one to four cycles, and slice
       2 decides contributions at least eight cycles apart. No run meets that coincidence, and no
       case was written for it.

Mutants 5, 18 and 99 show that the scrubber cannot be seen at the ports at all: its zeros are never
read because every first contribution adds to -0, so every mutant that only reduces scrubbing
survives any bench of the top. Mutants 20 and 98 are redundant logic at two lanes. The all-module
draw therefore stays at 24 of 30, short of the bar, and the control draw passes at 16 of 20.

The ten bench runs took 29.4 s of wall time together in the bench check of the same commit
(``signoff run signoff/cre_top.toml --only lock,design,bench -j 2``, which passed), with review the
longest at 9.5 s. On the mutated netlist that the mutant check builds, the same runs without a
mutant took 80.3 s together on the loaded build machine. Survivor 107 was not tried with a directed
case.

Cases for the survivors of both draws
-------------------------------------

The slice's own configuration draws its mutants from the slice's RTL and runs them through the
top's bench (``signoff run signoff/cre_slice.toml --only mutants``), so a mutant of that draw is
present in all four slices. Its sign-off run on ``f746159`` (signoff-slice-4) caught 23 of 30 and 16
of 20. Every survivor of both draws was worked through again, and three new cases answer the four
that an input at the ports can show. Each case was first run against a copy of the RTL, kept
outside the repository, with the mutant written in by hand, and failed there. The sweep of the
abort races in ``+test=models`` was widened in the same change (``runs/gatesim.rst``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 52 14

   * - run
     - case
     - what it checks
     - mutant
   * - reset
     - release order of the reset synchronizers
     - After a core reset the contribution and request ports become ready exactly four cycles later
       than after one in test mode, because the top's and the slices' synchronizers add two cycles
       each and the slices' sweeps end last.
     - slice 15
   * - directed
     - live neighbours
     - After a core reset slots 32 to 63 of pools 0 and 1 are open. In pool 0 the slots with an even
       number of ones hold partial sums and the rest are aborted, in pool 1 the other way round, so
       every slot one bit away from an aborted slot holds a sum. Each sum also meets a contribution
       with a stale epoch and one of another tenant, which the slice reads and drops. A bank word
       written by a dropped read, or scrubbed after the abort of another slot, shows in the sum.
     - slice 16, 29
   * - models
     - slot returns against list writes
     - Slice 2 streams completions while pools 0 and 1 read their lists in the cycle of pool 2's
       list write, which then waits two cycles with pool 2's ``free_ready`` low. A release of a held
       slot of pool 2 is swept over the APB clock phase and the stream's start, so that in some
       trials it is decided in those cycles, right after the completion that filled the push
       buffer. Its return then waits in the slice while the next completion is decided, and must
       still release the quota of its own tenant.
     - top 107

The third case rests on timing measured on the RTL of this change: the third completion of a
stream is decided 32 cycles after the stream starts, its list write is asked for 5 cycles later,
and a release is decided 45 to 47 cycles after its APB clock edge. At RTL the releases of three of the
twelve trials are decided in those cycles. The ports do not show whether a trial reached them, so the case cannot check its own
reach, and the offsets (``return_read_gap``, ``+return_start_first``) must be set again if the
handshake or the list port changes. In the final netlist the handshake lands one APB cycle later, so
the releases come about twelve cycles late and miss those cycles, which matters only to the
mutant runs, and those run on the RTL.

A case that sent every carry position of the magnitude compare through both adder lanes was also
tried, against a copy with a level-1 node of the compare stuck. The random runs already caught that
copy, and the drawn node turned out to be redundant (mutant 17 below), so the case was not kept.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - time
   * - top
     - ``fe797dd`` (the top's sign-off run)
     - 24
     - 16
     - 1,636 s
   * - top
     - ``d22b2fc`` with the cases above
     - 24
     - 17
     - 938 s at -j 6
   * - slice
     - ``f746159`` (signoff-slice-4)
     - 23
     - 16
     - 2,726 s
   * - slice
     - ``d22b2fc`` with the cases above
     - 26
     - 16
     - 500 s at -j 6

The new rows come from ``signoff run signoff/cre_top.toml --only mutants -j 6`` and ``signoff run
signoff/cre_slice.toml --only mutants -j 6``, one after the other, with their output in
``/var/cache/cre/bench-work/mutants-top`` and ``mutants-slice``. Mutant 107 of the top's draw is
caught by the models run. The slice's draw passes both bars, and its check fails only on its
pending row, under which nothing fails any more:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 500 s
           fail pending/*: nothing fails under the pending row cre_slice:mutants: remove the row

The caught mutants of that draw are 15 (reset run), 16 and 29 (directed run).

Survivors that no input shows
-----------------------------

The top's draw keeps the survivors 3, 5, 8, 18, 19, 20, 98, 99 and 106 of the table above, with the
reasons given there. Three of them were looked at again against the new cases:

- Mutant 3 releases slice 1 alone one cycle early. The release order case does not see it, because
  ``core_ready`` waits for the other three slices, whose sweeps still end last.
- Mutant 8 would show only if an input-buffer entry were written in the cycle in which it is
  popped, which needs all twelve entries full. The buffer's ready is registered from an occupancy of
  at most seven, and at most five beats can arrive after it falls (the ready flop, the crossbar's
  capture, its wire stage and both slice input flops), so a beat is never written into a full
  buffer.
- Mutant 18's extra zero after a clear lands in the cycle after the clearing decision, three cycles
  before the reopened slot's first write-back, also when the slot is reopened and written at once.

The top's all-module draw therefore stays at 24 of 30. Its control draw passes at 17 of 20.

The slice's draw keeps these survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - mutant
     - draw
     - change
     - why no port sees it
   * - 0
     - all
     - a first contribution no longer cancels a pending abort mark
     - The mark lands 19 cycles after the abort's metadata write. A first contribution to the
       aborted slot needs a release, a grant and an open first, and the release is another APB
       write, decided 45 or more cycles after the APB edge that starts it.
   * - 17
     - all
     - propagate bit of level 4, position 23, of lane 1's magnitude compare stuck at 0
     - The bit feeds only sum bit 23 of the compare, which is left open. The compare's carry out
       takes positions 15 and 31 of level 4, so the node is redundant.
   * - 18
     - all
     - the dirty bit of a slot cleared whenever the dirty vector is clocked
     - Less scrubbing only. A first contribution adds to -0, so stale sums are never read.
   * - 28
     - all
     - an abort mark kept only when a clear of its slot meets it
     - Aborted slots are no longer marked dirty, which again only reduces scrubbing.
   * - 93
     - control
     - bank 1 not enabled for scrub writes
     - Bank 1 is never zeroed. Its stale words are never read.
   * - 102
     - control
     - the contribution decision flop not reset
     - In reset it follows the beat-0 read, which the sequencer clears at the first reset edge. Every
       flop that it enables is reset or rewritten before the metadata sweep ends.
   * - 103
     - control
     - the scrubber keeps its slot after a first contribution clears it
     - It zeroes only banks that are idle. Each bank of the slot has an idle cycle between the clear
       and the contribution's write-back to it, because a bank is read or written at most twice in
       that time, so every zero lands before the write-back.
   * - 110
     - control
     - the scrubber's lowest-slot search never finds a slot
     - The scrubber never runs. Its work is not seen at the ports.

Bench run time
--------------

The ten runs of ``design.json`` were run one after another from a build with the sign-off check's
options, before and after the change, back to back on the shared machine. They took 18.3 s before
and 18.8 s after. The simulated cycles, which do not depend on the machine's load, went from
514,588 to 561,281 (9% more): models from 58,480 to 97,929, directed from 49,636 to 56,243 and
reset from 77,536 to 78,173. ``signoff run signoff/cre_top.toml --only lock,design,bench --out
/var/cache/cre/bench-work/bench -j 4`` passed, with 14 of 14 bench items in 170 s including the
build.

Draw with the pools' result lists
---------------------------------

The pools' result lists (``cre_sched_results``), which let a grant skip the epochs of the slot's
results still in the merge or a link, changed the top's RTL, and with it the draw. The CI check on
the bench of ``a1295d0`` (``signoff run signoff/cre_top.toml --only mutants -j 3``) caught 23 of 30
and 17 of 20:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1000 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Five survivors of the all-module draw repeat changes argued above: 3 (slice 1's reset
synchronizer), 9 (the inverted clock at slice 2's input-buffer entry 3, mutant 8 above), 20 (the
scrubber's slot kept only in a clear of it, mutant 18 above), 21 (the free-list SRAM's enable,
mutant 19 above) and 22 (slice 1's BF16 write-back reservations, mutant 20 above). The other two are
below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - what the ports show
   * - 24
     - pool 3, bit 4 of the wrapped step in ``ahead`` (``step + 7'd63``) inverted
     - The wrapped step is the distance from the counter to a result's epoch when the counter has
       passed that epoch. A result 47 grants behind the counter then reads as step 0, so a grant of
       its slot skips the counter's value and the handle's epoch is one too high. No run granted a
       slot 47 grants after its own result while that result was still in the block.
   * - 6
     - slice 3's bank 2 seen as busy in every cycle (mutant 5 above, drawn again)
     - Nothing. ``bank_busy`` feeds only the bank's enable and the scrubber. Bank 2 then reads the
       scrub slot in every idle cycle, and the operand register loads only in the cycle after a
       beat's own read, so those reads reach no flop. Bank 2 is never zeroed and the scrubber holds
       its slot until a first contribution clears it, but a first contribution adds to -0 and every
       later one reads words that the chunk itself wrote. No register or port reports the dirty
       slots, and ``scan_out`` is tied to 0 in the RTL.

The new case ``result_epoch`` runs after ``held_link`` and ``same_header`` in the run
``+test=held_link,same_header,result_epoch``, which grows from 36,402 to 41,195 cycles. Every
result link is held while each pool grants a slot, 22 to 54 more slots held open and, once its prefetch buffer is full again,
the first chunk's only contribution. The slot then settles in the push buffer and is the ninth
grant after it, at a distance of 31, 55, 63 and 47 grants from its first grant in pools 0 to 3. At
63 the counter has come round to the held result's epoch and the grant must skip it, and at the
others the wrapped step is 32, 8 and 16, so the grant must take the counter's value. The case checks
that the second grant names the same slot and epoch, and the model now also refuses a grant whose
epoch a result of its slot still in the block holds. Before, it accepted the counter's value in
every case, so no run could see a grant that failed to skip.

Each case was run against a copy of the RTL, kept outside the repository, with the change written
in by hand:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - RTL
     - ``result_epoch``
     - first report
   * - as committed
     - pass
     -
   * - bit 4 inverted in all ten wrapped steps of pool 3
     - fail
     - ``pool 3 granted 0000c031 at distance 47 from 0000c001, expected epoch 48``
   * - pool 2's skip mask held at 0
     - fail
     - ``pool 2 granted 00008001 at distance 63 from 00008001, expected epoch 2``
   * - mutant 6 (slice 3)
     - pass
     -

The model reported both failing grants one cycle earlier as well. The mutation check on ``9abdff1``
(``signoff run signoff/cre_top.toml --only mutants -j 3``, 1,645 s) still counted 23 of 30 and 17
of 20, with mutant 24 among the survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1645 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The loop in ``ahead`` gives each of the ten places of a pool's result lists (two in its slice's
merge buffer and two in each link) a step adder of its own, and the drawn mutant inverts bit 4 in
one of them. The copy above inverted it in all ten. Copies with the bit inverted in one place of
pool 3 at a time fail the case only at the first place of link 1, where pool 3's result waits in
this case, and pass at the other nine. Mutant 24 therefore needs a case that holds pool 3's result
at every place at the distance of 47 grants. Second in a link needs an earlier result of pool 3 in
the same link, and a place in the merge needs the links that it could take to be full. That case is
not written yet.

For mutant 6, eight runs (directed, review, workload, uniform, mixed, models, random with seed 1
and the run above) wrote every output port in every cycle, data included while valid is low. The
traces of the copy with mutant 6 and of the committed RTL were identical over 422,921 cycles, while
the scrub writes to slice 3's bank 2 fell from 9,184 to 0.

Every place of the result lists
-------------------------------

The case ``result_places`` runs last in ``+test=held_link,same_header,result_epoch,result_places``
and takes that run from 41,195 to 47,992 cycles. Each pool in turn is granted ten chunks, 29 more
held open and, once its prefetch buffer is full again, the ten chunks' contributions, while all four
result links are held. The merge gives the results to links 0 to 3 and then 0 to 3 again, and the
last two wait in the slice's buffer, so the pool's ten places hold one result each. The prefetch
buffer's eight slots are granted next, and then the ten slots come back, each 47 grants after its
own first grant. The first grants took epochs 1 to 10, so the counter has not wrapped and the step
to the held epoch is 16 at every second grant, which must take the counter's value. The case checks
the slot and epoch of each second grant. When the links are let go it also checks that every
result left from the place that it was meant to hold. Link 3 is let go first and takes the two
results from the merge, which leaves the merge's link pointer at link 0 for the next pool.

The ten slots return through the free list as two words and two slots in the push buffer. The
second word is read with one place to spare in the prefetch buffer, which the oldest slot of the
push buffer takes ahead of that word. The chunks therefore complete in the order of grants 0 to 3,
5 to 8, 4 and 9, so that the slots come back in the order of their first grants. If the list port
changes, the slot check fails and that order must be set again.

The loop in ``ahead`` runs over ``record[r][k]``, where r = 0 is the slice's buffer in the merge,
r = l + 1 is result link l, and k = 0 is the older result of a list:

.. list-table::
   :header-rows: 1

   * - place
     - ``record``
     - result of the first grant
   * - first in the merge
     - [0][0]
     - 4
   * - second in the merge
     - [0][1]
     - 9
   * - first in link l
     - [l + 1][0]
     - l
   * - second in link l
     - [l + 1][1]
     - l + 5

Each place of pool 3 was tried in a copy of the RTL, kept outside the repository, with
``step[4]`` inverted after ``step = step + 7'd63`` in that place alone (a pool parameter was added
to the copy to select pool 3). Each copy ran the whole run of the case. The model reports each
failing grant first, and the second line comes from the case:

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - RTL
     - run
     - first report
   * - as committed
     - pass
     -
   * - [0][0]
     - fail
     - ``lane 3 handle c135 has epoch 53, expected the first from 52 that no result of the slot in
       the block holds``, ``pool 3 granted 0000c135 at distance 47 from 0000c105, whose result is
       first in the merge, expected epoch 52``
   * - [0][1]
     - fail
     - ``lane 3 handle c27a has epoch 58, expected the first from 57 ...``, ``... whose result is
       second in the merge, expected epoch 57``
   * - [1][0]
     - fail
     - ``lane 3 handle c031 has epoch 49, expected the first from 48 ...``, ``... whose result is
       first in link 0, expected epoch 48``
   * - [1][1]
     - fail
     - ``lane 3 handle c176 has epoch 54, expected the first from 53 ...``, ``... whose result is
       second in link 0, expected epoch 53``
   * - [2][0]
     - fail
     - ``lane 3 handle c072 has epoch 50, expected the first from 49 ...``, ``... whose result is
       first in link 1, expected epoch 49``
   * - [2][1]
     - fail
     - ``lane 3 handle c1b7 has epoch 55, expected the first from 54 ...``, ``... whose result is
       second in link 1, expected epoch 54``
   * - [3][0]
     - fail
     - ``lane 3 handle c0b3 has epoch 51, expected the first from 50 ...``, ``... whose result is
       first in link 2, expected epoch 50``
   * - [3][1]
     - fail
     - ``lane 3 handle c1f8 has epoch 56, expected the first from 55 ...``, ``... whose result is
       second in link 2, expected epoch 55``
   * - [4][0]
     - fail
     - ``result_epoch: lane 3 handle c031 has epoch 49, expected the first from 48 ...``, and in
       ``result_places`` ``... whose result is first in link 3, expected epoch 51``
   * - [4][1]
     - fail
     - ``lane 3 handle c239 has epoch 57, expected the first from 56 ...``, ``... whose result is
       second in link 3, expected epoch 56``

In that run ``result_epoch`` holds pool 3's result first in link 3, so it fails only on [4][0].
Run alone it holds it first in link 1 instead ([2][0]), as found before. A second copy selects the
pool and place by plusargs, and ``+test=result_places`` failed for each of the 40 places of the four
pools with the case's report naming the place, and passed with none selected. A copy whose merge
keeps its link pointer at the chosen link failed the place check, first with ``pool 0: result
000000c4, meant to be first in link 3, had not left when result link 3 was let go``.

``signoff run signoff/cre_top.toml --only bench --out /var/cache/cre/mutants/sb-1 -j 2`` passed 16
of 16 items in 147 s, and the twelve runs took 27.0 s of wall time together, 2.35 s for this one.
The mutation check on ``18fa3bb`` caught mutant 24, which is ``record[1][0]`` of pool 3:

.. code-block:: text

   24,all,caught,"test=held_link,same_header,result_epoch,result_places","rtl/top/cre_sched_results.sv:139:
     bit 4 of 'step + 7'd63' inverted, in the logic of u_scheduler.g_pool[3].u_pool.u_results.ahead"
   MISMATCH cycle 45657 result_places: pool 3 granted 0000c031 at distance 47 from 0000c001, whose
     result is first in link 0, expected epoch 48

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1341 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - time
   * - ``9abdff1`` with ``result_epoch``
     - 23
     - 17
     - 1,645 s at -j 3
   * - ``18fa3bb`` with ``result_places``
     - 24
     - 17
     - 1,341 s at -j 3
   * - ``c22bd04`` (registered merge gate enables, ``apb_reset_hold``)
     - 24
     - 17
     - 874 s at -j 6; 717 s at -j 8 in the CI pre-check
   * - ``e86778c`` (return queue's head on registers)
     - 24
     - 17
     - 857 s at -j 6

The command was ``signoff run signoff/cre_top.toml --only mutants --out
/var/cache/cre/mutants/mut-1 -j 3``. The survivors are 3, 6, 9, 20, 21 and 22 of the all-module
draw and 98, 99 and 106 of the control draw, each argued above, none of which changes a port. The
case holds every place at a distance of 47 grants, which tests bit 4 of the wrapped step. Bits 5
and 3 are tested only in the one place where ``result_epoch`` holds pool 0's result (31 grants)
and pool 1's (55 grants), and the other bits in none.

At ``c22bd04`` (``--only mutants -j 6``, and the CI pre-check in a clean clone) the draw and its
six survivors are the same. No mutant of the draw falls in the merge's new enable flops or in the
configuration path's withdrawal of a held command, so neither is tested by the draw. A mutant that
holds ``abort_held`` at 1 would act only when an APB reset falls inside a raised abort's three
cycles, and ``+test=reset`` accepts either outcome of an abort write cut by a reset there, so it
would likely survive (reasoned, not run).

At ``e86778c`` (``--only mutants -j 6``, mutants-s20) the draw and its survivors are again 3, 6,
9, 20, 21 and 22 and 98, 99 and 106. No mutant of the draw falls in the return queue's new
registers or the pool's push buffer check.
