===============================
Eucalyptus-CRE protocol models
===============================

The slot lifecycle is the engine's protocol. A slot is granted and opened, takes the contributions
of one chunk, completes or is aborted, returns to its pool, is scrubbed and is granted again, with
epochs telling its chunks apart across reuse, stragglers and resets. The slice's read-modify-write
pipeline reads that protocol's state in the metadata and banks and writes it some cycles later.
Each of the two is checked by a small Murphi model at the smallest size at which requests collide,
two contributions to one slot and bank and one reuse of the slot.

``make model`` builds both models with rumur, compiles the generated C with ``-O2 -mcx16`` and runs
them. The models are not part of CI. Fields that a state does not use are left undefined so that
equal states compare equal, and a model that runs longer than five minutes is cut down in size.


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
     - 2, with quotas of 2 and 1
   * - participants per chunk (P)
     - 2, with 3 contributions sent per chunk, so one arrives after the chunk has ended
   * - epochs
     - 1 to 3, so that a slot comes back with its old epoch
   * - stale handles held by ingress
     - 2
   * - slice command queue
     - 4 entries

The model grants and opens slots, sends member and stale contributions, completes chunks, returns
slots and releases quotas, scrubs, aborts (at most one outstanding) and resets the core, with one
contribution of a pre-reset handle still on its way.

It checks the following.

- Ownership. Every slot is free, owned by one chunk or on its way back. The free list, the open
  counts and the quotas agree with the slots charged, and an open slot belongs to its owner.
- Data. A contribution of the open chunk is never dropped, a stale one is never accepted, a sum
  never holds residue or another chunk's data, and the sum's count equals the arrivals.
- Order. Commands take effect in order, a slot is returned once per chunk, and the command queue and
  the free channel never overflow.
- Deadlock. From every state all slots can come back to the pool with nothing in flight.

Two switches record decisions. With ``ALIAS_GUARD`` the pool does not reissue a slot and epoch while
ingress still holds a contribution with the old handle. Without it the checker finds the straggler
that joins the new chunk, which is the residual aliasing limit stated in the integration notes.
``RESET_STRAGGLER`` lets one contribution of a voided handle reach the slice after a core reset.

The model leaves out timing, the arithmetic (a bank holds only zero, residue or the count of the
live chunk), the other three pools, the arbiter and its deficits, the collective table and bitmap,
and the APB path.


Slice pipeline model
====================

The slice pipeline model (``model/slice_pipeline.m``) steps the slice one clock cycle per rule. It
keeps the metadata, the four banks, the dirty vector, the input buffer, the command queue, the
contributions in flight with their ages, the result FIFO count and its promised places, and it
implements only the stalls and bypasses of the specification: the start rule, the write-back
bypass, the scrubber in idle bank cycles and the delayed dirty marks. Every contribution adds 1 to
each of its four bank words, so a correct sum is the chunk's arrival count modulo 4.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - slots
     - 2
   * - banks
     - 4
   * - participants per chunk (P)
     - 2
   * - formats
     - FP32 and BF16, chosen per open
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
     - 2 opens, 1 abort and 1 stale contribution

Ingress may send the next member or a stale contribution in any cycle, the top may send an open or
an abort under the command spacing rule, and egress may stall.

It checks the following.

- Ports. No bank is read twice, written twice, or read and written in one cycle, the metadata port
  is used once per cycle, and no two beats enter the adders together.
- Data. No sum adds residue, every operand holds the latest value of its bank word (through the
  bypass when a write-back is in flight), and the scrubber never zeroes data of an open chunk.
- Order. Only an open slot is returned, an open never meets an open slot, and the input buffer,
  the command queue and the job table never overflow.
- Deadlock. From every state the pipeline can drain.

Four switches record the decisions of the specification. ``ISSUE_RULE`` starts a contribution only
after every beat of the one before it has entered the adders. ``COMMAND_GUARD`` holds a command while
a contribution to its slot sits between its metadata read and write, and holds a contribution while
a command for its slot is served. ``REOPEN_DELAY`` is the number of cycles from a slot's return to its
next open, and is 0 in the model, which is shorter than any path in the design. ``FREE_AT_MARK``
returns the slot when it is marked dirty rather than at its metadata write, which keeps that
zero-delay reopen safe.

The model leaves out the arithmetic, the tags other than slot, epoch and format, the tenant check
(the lifecycle model covers it), the top, the links and the crossbar, and the result headers. Its
input buffer of one contribution and result FIFO of 8 beats are smaller than the design's, so it
checks the start rule and the promises against a fuller FIFO but says nothing about rate.

The design returns a slot at its metadata write, not at its mark. It relies on the path from a
return to the slot's next first contribution being longer than the 12 cycles of the mark, as
derived in the specification, Slice pipeline.
