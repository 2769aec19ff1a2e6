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
