Formal proofs
=============

Merge equivalence (merge-proof-1)
---------------------------------

``make merge-proof`` at ``c605bbe`` (``formal/merge_proof.sh``: eqy with four jobs on every
partition of ``cre_merge`` against its form at ``22b61fa``, then SymbiYosys k-induction on the
28 storage and head gate enables that eqy leaves unproven) printed

::

    merge proof: PASS, 28 gate enables by induction, every other partition by eqy

in 6 min 15 s, beside the top's placement and the slice's kit-update ECO. The script stops with a
failure when eqy does not finish, when it leaves any partition other than the 28 enables unproven,
or when SymbiYosys does not end in ``DONE (PASS``.

Probes on edited copies
-----------------------

``formal/merge_proof.sh WORK FILE`` proves a copy of the merge in place of ``rtl/top/cre_merge.sv``;
two edited copies were tried at ``c605bbe``:

- port wrap: the read pointer wrapping one place early (``PLACES - 3`` for ``PLACES - 2``, the
  pointer's update): ``merge proof: FAIL, eqy leaves partitions other than the gate enables
  unproven``, naming ``cre_merge.g_port.0.read_pointer`` and the other ports' pointers (6 min 5 s).
- head gate enable: the head gate's enable pin taken from ``head_stall | head_ready``, without the
  ``result_ready`` term: ``merge proof: PASS`` (6 min 29 s). The SymbiYosys assertions (under
  ``FORMAL`` in the module) restate each enable's expression instead of reading the gate's enable
  pin, and eqy leaves the 28 enables unproven by design, so neither proof sees the pin. The proof
  covers the enables' registered next state and every other partition, not the connection of
  the enables to the gates.
