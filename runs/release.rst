Release runs
============

``signoff run CONFIG --release`` applies the release bars, under which an open item fails, and
compares the run's figures with those recorded in ``runs/signoff.csv`` (the check ``record``). A
release run cannot record, so each follows the recorded run of the same database. Each ran with
``-j 4`` and its own ``--out`` folder under ``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - database
     - commit
     - result
   * - ``signoff/cre_slice_eco.toml``
     - eco-4 (``build/eco/cre_slice/6_final.odb``), as recorded by signoff-slice-eco-3
     - ``4282c6a``
     - SIGNOFF PASS, 30 checks passed (``record`` 25 of 25), 2,666 s
   * - ``signoff/cre_slice.toml``
     - route-3 (``build/cre_slice/6_final.odb``, sha1 ``3b30e8dc``), as recorded by signoff-slice-5
     - ``660fda7``
     - SIGNOFF PASS, 29 checks passed (``record`` 25 of 25), mutants 2 of 2 in 2,463 s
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
