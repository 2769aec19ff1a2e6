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
