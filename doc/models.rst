===============================
Eucalyptus-CRE protocol models
===============================

The slot lifecycle is the engine's protocol. A slot is granted and opened, takes the contributions
of one chunk, completes or is aborted and held until its release, returns to its pool, is scrubbed
and is granted again, with
epochs telling its chunks apart across reuse, stragglers and resets. The slice's read-modify-write
pipeline reads that protocol's state in the metadata and banks and writes it some cycles later.
Each of the two is checked by a small Murphi model at the smallest size at which requests collide,
two contributions to one slot and bank and one reuse of the slot.

``make model`` builds the models with rumur, compiles the generated C with ``-O2 -mcx16`` and runs
them with four threads. It also runs a one-slot copy of the pipeline model with a larger budget of
opens and stale contributions. The models are not part of CI. Fields that a state does not use are
left undefined so that equal states compare equal, and a model that runs longer than five minutes
is cut down in size.


Results
=======

Every model ends with no error. The figures come from ``make model`` runs on the project's build
machine, the last with the epoch carried by aborts and releases. That run used two threads
(``THREADS=2``) while a layout run shared the machine, and the whole target took 8 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - ``slot_lifecycle.m``
     - one pool, 2 slots, 2 tenants
     - 4,770,939
     - 208 s
   * - ``slice_pipeline.m``
     - 2 slots, 4 banks
     - 1,467,595
     - 61 s
   * - ``slice_pipeline.m``, one-slot copy
     - 1 slot, 4 banks, 3 opens, 1 stale contribution
     - 310,378
     - 15 s

The first runs found six counterexamples, and later changes of the abort added a seventh and an
eighth. Each led to a rule of the design, which the models now hold as a switch or in their rules,
and each is repeated by a bench case.

.. list-table::
   :header-rows: 1
   :widths: 4 14 42 40

   * - no.
     - model
     - counterexample
     - rule that followed
   * - 1
     - slot lifecycle
     - A straggler held while its pool makes 62 further grants meets its {slot, epoch} reissued and
       is accepted into the new chunk.
     - None in hardware. It is a stated limit, and ingress never sends a contribution after its
       chunk has ended (interface specification, Limits).
   * - 2
     - slot lifecycle
     - A handle granted before a core reset is reissued after it, because the epochs restart, and a
       held contribution with that handle is accepted.
     - Ingress discards every handle granted before a core reset. A pre-reset contribution is
       dropped as closed only when its {slot, epoch, tenant} differs from every open chunk.
   * - 3
     - slice pipeline
     - With no spacing between starts, a second contribution to one slot starts 3 cycles after the
       first and reads residue.
     - Start spacing. A contribution starts in cycle t only if t is at least the previous start
       plus 4s, with s the previous contribution's passes per beat.
   * - 4
     - slice pipeline
     - An abort that has left the queue and is being served lets a contribution to its slot start.
     - A contribution waits while a command for its slot is in the input flop, queued or being
       served.
   * - 5
     - slice pipeline
     - A command taken inside a contribution's window between metadata read and write sees the slot
       still open and returns it a second time.
     - A command waits while a contribution to its slot is between its metadata read and write.
       The slice gives contributions the metadata port first and blocks per slot.
   * - 6
     - slice pipeline
     - A delayed dirty mark, set after a fast reuse of the slot, zeroes the new chunk.
     - Either the slot is returned at its mark, or a first contribution cancels a mark pending for
       its slot. The RTL does the second.
   * - 7
     - slot lifecycle
     - An abort that returns its slot at once lets the pool reissue it with the aborted epoch while
       ingress still holds a late contribution of the aborted chunk, which is then accepted. A
       release written while such a contribution is held does the same.
     - The abort closes and holds the slot, and software releases it only after ingress has
       dropped the aborted handle's contributions.
   * - 8
     - slot lifecycle
     - An abort written for a chunk that has completed reaches the slice after the slot has been
       granted to the next chunk, and closes that chunk.
     - An abort or a release carries the epoch of the chunk that it names, and acts only on a slot
       open or held with that epoch.


Slot lifecycle model
====================

The slot lifecycle model (``model/slot_lifecycle.m``) holds one pool and its slice as exchanged
messages. Each rule is one message taken by its receiver in one atomic step, and ingress holds each
contribution until the slice takes it, so any link delay is a delay of the send. A message that the
receiving state does not expect is an error, for example an open of an open slot, a return of a
free slot or a quota released to another tenant.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - slots in the pool
     - 2 (a scalarset)
   * - tenants
     - 2, with quotas of 2 and 1, and a request tenant that may differ from the collective's
   * - participants per chunk (P)
     - 2, with 3 members, so the third contribution arrives after the chunk has completed
   * - epochs
     - 1 to 3, so that a slot comes back with its old epoch
   * - stale contributions held by ingress
     - at most 2
   * - slice command queue
     - 4 entries

The model grants and opens slots without a bound on reuse, sends member and stale contributions,
completes chunks, returns slots and releases quotas, scrubs, aborts and releases, and resets the
core, with one contribution of a pre-reset handle still on its way. Software has at most one abort
or release outstanding. It aborts an open slot with the epoch of its chunk or of any other, or a
held slot with its own epoch, and releases a held slot with its epoch or the next one, or any other
slot with epoch 0. A late contribution of an aborted chunk is kept as a
straggler of that chunk.

It checks the following.

- Ownership. Every slot is free, open, held or on its way back, and never two of these. A held
  slot is closed. The free list,
  the open counts and the quotas agree with the slots charged, and a return releases the quota of
  the tenant recorded at the open.
- Data. A contribution of the open chunk is never dropped, a stale one is never accepted, a sum
  holds exactly the chunk's contributions, and the scrubber never zeroes live data.
- Order. The slice never meets a message that its state does not expect, and the command queue and
  the free channel never overflow.
- Deadlock. From every state every slot can return to its pool.

Five switches record decisions. With ``ALIAS_GUARD`` the pool does not reissue a slot and epoch while
ingress still holds a contribution of a completed chunk with the old handle, which stands for the
two ingress rules of counterexamples 1 and 2. Without it the checker finds the straggler that joins
the new chunk. ``RESET_STRAGGLER`` lets one contribution of a voided handle reach the slice after a
core reset. ``ABORT_HOLD`` makes the abort hold its slot until a release, and ``RELEASE_GUARD`` lets
software release a slot only when ingress holds no late contribution of its aborted chunk. The
alias guard does not cover those late contributions, so without either of the two the checker
finds counterexample 7. ``ABORT_EPOCH`` makes an abort or a release act only on a slot open or held
with its epoch. Without it the checker finds counterexample 8 in 386 states.

The model leaves out the deficits, the round-robin order and the refusal status, cycle timing, the
lookup and non-member drops, the other three pools, the APB reset, beats, event counting and egress.
A bank holds only zero, residue or the count of the live chunk.


Slice pipeline model
====================

The slice pipeline model (``model/slice_pipeline.m``) steps the slice one clock cycle per rule. It
keeps the metadata, the four banks, the dirty vector, the input buffer, the command queue, the
contributions in flight with their ages, the result FIFO count and its reserved places, and it
implements only the stalls and bypasses of the specification: the start rule, the write-back
bypass, the scrubber in idle bank cycles and the delayed dirty marks. Every contribution adds 1 to
each of its four bank words, so a correct sum is the chunk's arrival count modulo 4.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - slots
     - 2, and 1 in the one-slot copy
   * - banks
     - 4
   * - participants per chunk (P)
     - 2
   * - formats
     - FP32 and BF16 at four lanes, chosen per open and carried in the tag
   * - epochs
     - 1 and 2
   * - input buffer
     - 1 contribution
   * - command queue
     - 4 entries
   * - result FIFO
     - 8 beats
   * - contributions in flight
     - 3
   * - dirty marks
     - 8 cycles (FP32) and 12 (BF16) after a completion's beat 0 read, 12 after an abort
   * - budgets per run
     - 2 opens of slot 0 and 1 of slot 1, 1 abort, no stale contribution; in the one-slot copy 3
       opens, 1 abort and 1 stale contribution

Ingress may send the next member or a stale contribution in any cycle, the top may send an open or
an abort under the command spacing rule, and egress may stall. The model's abort carries the epoch
of the slot's open chunk and acts only on a slot open with that epoch. It closes the slot
and returns it at its metadata write, which the design does in two commands, an abort that holds
the slot and a release that returns it. Each of the two reads and writes the metadata word as the
model's abort does, and the hold itself is checked in the slot lifecycle model.

It checks the following.

- Ports. No bank is read twice, written twice, or read and written in one cycle, the metadata port
  is used once per cycle, and no two beats enter the adders in one cycle.
- Data. No sum adds residue, every operand holds the latest value of its bank word (through the
  bypass when a write-back is in flight), the metadata word does not change between a
  contribution's read and write, and the scrubber never zeroes data of an open chunk.
- Order. Only an open slot is returned, so no slot is returned twice, an open never meets an open
  slot, and the input buffer, the command queue and the job table never overflow.
- Bounded waits. While egress has room a contribution waits at most 12 cycles to start, and a
  queued command at most 12 cycles to be served. These take the place of the deadlock check.

Four switches record the decisions of counterexamples 3 to 6. ``ISSUE_RULE`` is the start spacing
rule. ``COMMAND_GUARD`` holds a command while a contribution to its slot sits between its metadata
read and write, and holds a contribution while a command for its slot is queued or served.
``REOPEN_DELAY`` is the number of cycles from a slot's return to its next open, and is 0 in the model,
which is shorter than any path in the design. ``FREE_AT_MARK`` returns the slot when it is marked
dirty rather than at its metadata write, which keeps that zero-delay reopen safe.

The RTL takes the other rule of counterexample 6. It returns a slot at its metadata write, and a
first contribution cancels a mark still pending for its slot. The model does not run that variant,
and the bench case of counterexample 6 covers it.

The model leaves out reset and the metadata sweep, the tenant check (the lifecycle model covers
it), a P other than 2, the element arithmetic, beat-by-beat arrival (a contribution arrives whole
into a one-entry buffer), back-pressure on the free channel, events, two lanes, the top, the links,
the crossbar and the result headers. Its result FIFO of 8 beats is smaller than the design's, so it
checks the start rule and the reservations against a fuller FIFO but says nothing about rate.
