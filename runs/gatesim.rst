Gate-level runs of the abort races
==================================

The models run holds two races between an abort written over APB and a contribution to the same
slot (counterexamples 4 and 5 of the slot-lifecycle model). Each sweeps the delay at which the
contribution leaves after an APB clock edge, and fails unless both orders of the race were reached:
the contribution taken before the abort, and the abort before it.

Failure on the first pass
-------------------------

The top's sign-off run on the first pass (route-1-top, ``runs/signoff-top.rst``) failed gatesim on
the final netlist only. The synthesized netlist passed every run.

.. code-block:: text

   final/test=models  fails from seed1, seed2, seed3, ones: BENCH FAIL
   abort of an open slot: contribution accepted first at delays 23 24 25 26 27 28 29 30 31 32 33 34, dropped after the abort at delays
   MISMATCH cycle 41046 models: the abort sweep of an open slot from delay 23 did not reach both orders; move it with +race_first

The sweeps covered delays 23 to 34, set on the RTL, where the order turns near delay 27. The same
final-netlist binary, run again with ``+race_first=10 +race_steps=50``, turned between delays 39 and
40 for the open slot and 38 and 39 for the completing slot. In the final netlist's simulation the
APB-to-core handshake lands one APB cycle (about twelve core cycles) later than at RTL, so both
windows lay wholly on one side. The design is not changed for this.

Fix
---

The sweeps now cover delays 19 to 46, 28 of them, which leaves at least seven delays on each side
of both turns. The abort sweep of the review run, which counts from the same start, keeps its old
delays 15 to 45. The check was seen to fail on a window that is too narrow, at RTL with
``+race_first=40 +race_steps=4``:

.. code-block:: text

   abort of an open slot: contribution accepted first at delays, dropped after the abort at delays 40 41 42 43
   MISMATCH cycle 29360 models: the abort sweep of an open slot over delays 40 to 43 reached one order only
   abort of a completing slot: completion first at delays, abort first at delays 40 41 42 43
   MISMATCH cycle 35140 models: the abort sweep of a completing slot over delays 40 to 43 reached one order only

Run on the first pass's netlists
--------------------------------

The gatesim check was run on a copy of ``signoff/cre_top.toml`` whose ``[files]`` named copies of
``build/cre_top/1_synth.v`` and ``build/cre_top/6_final.odb`` (the check writes the final netlist
from the database, and the slices are simulated as their RTL at the top), with the bench of this
change:

.. code-block:: text

   signoff run <copy>.toml --only gatesim --out /var/cache/cre/bench-work/gatesim -j 6
   PASS  gatesim      20 of 20 items passed, 448 s

.. list-table::
   :header-rows: 1

   * - netlist
     - open slot, order turns between
     - completing slot, order turns between
     - models run
   * - RTL (bench check)
     - 26 and 27
     - 27 and 28
     - pass
   * - synthesized
     - 26 and 27
     - 27 and 28
     - pass from every start
   * - final (route-1-top)
     - 39 and 40
     - 38 and 39
     - pass from every start

The four starts (three random, all ones) gave the same turns. Only the gatesim check was run on
that copy. The first pass's other failures stand as listed in ``signoff/pending``.
