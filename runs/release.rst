Release runs
============

``signoff run CONFIG --release`` applies the release bars, under which an open item fails, and
compares the run's figures with those recorded in ``runs/signoff.csv`` (the check ``record``). A
release run cannot record, so each follows the recorded run of the same database. The slice's two runs ran side by side with
``-j 3``, each with its own ``--out`` folder under ``build/signoff/``; the earlier runs on route-3
and its ECO (eco-4) passed in the same way.

.. list-table::
   :header-rows: 1

   * - configuration
     - database
     - commit
     - result
   * - ``signoff/cre_slice_eco.toml``
     - eco-5 (``build/eco/cre_slice/6_final.odb``, the kit ECO of route-4), as recorded by
       signoff-slice-eco-4
     - ``9fe1df0``
     - SIGNOFF PASS, 30 checks passed (``record`` 25 of 25), mutants 2 of 2 in 3,103 s
   * - ``signoff/cre_slice.toml``
     - route-4 (``build/cre_slice/6_final.odb``, sha1 ``dedafc72``), as recorded by
       signoff-slice-7
     - ``9fe1df0``
     - SIGNOFF PASS, 29 checks passed (``record`` 25 of 25), mutants 2 of 2 in 3,102 s
   * - ``signoff/cre_top.toml``
     - not run: the top has no signed-off database
     -
     -
   * - ``signoff/cre_top_eco.toml``
     - not run: the top's ECO waits for that database
     -
     -

The slice ECO's release run, in full::

    PASS  lock structure size design equiv frozen placement crossings lvs grid routing power bench
          ir electrical parasitics slack corners coverage macros exceptions constrained clocks sdc
          rtl gatesim drc mutants goals record
    SIGNOFF PASS cre_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
