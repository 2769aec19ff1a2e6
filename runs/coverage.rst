Coverage of the top's bench
===========================

Coverage is judged by the sign-off command, ``signoff run signoff/cre_top.toml --only coverage``.
It builds the top's bench with the RTL of design.json under Verilator with line coverage, runs
every run of the bench, and counts the lines of the RTL and its branches, which are both arms of
each ``if`` and ``?:`` and each case item. A module's instances count as one, and the bench and the
memory models are not counted. The bar is 90% of each. CI runs the check on every landing as the
``top-coverage`` step, and the project has no coverage script of its own, because the command
already makes this check.

The first run, on commit bcb121b with the nine runs of that bench, passed at 98.5% of lines and
97.1% of branches. A tenth run, ``+test=coverage`` (tests/cases/coverage.svh), was then added for
three uncovered points that the interface specification defines:

- a read of ``ABORT``, which returns 0 and issues no abort (the read arm of the ``ABORT`` register);
- a core and an APB reset in ``test_mode``, where each reset follows its pin, so the ports are ready
  at least two cycles sooner after the release (265 cycles without test mode and 261 with it, in
  the CI run of e927b08);
- 65,552 contributions from a non-member, which hold ``CNT_NONMEMBER`` at 0xFFFF (the counter's
  saturation), and a clear afterwards.

The run also sends four aborts of closed slots to slice 0 while four lanes ask for it in every
cycle, and checks every answer, the 160 grants and the counters against the reference model. It
takes 4.0 s of the bench's 20.0 s in all.

.. list-table::
   :header-rows: 1

   * - commit
     - runs
     - lines
     - branches
     - check time
   * - bcb121b
     - 9
     - 98.54% (1,218 of 1,236)
     - 97.14% (442 of 455)
     - 828 s at -j 2, alone
   * - e927b08
     - 10
     - 98.54% (1,218 of 1,236)
     - 97.80% (445 of 455)
     - 1,086 s at -j 2, in CI

In the CI run of e927b08 all seven steps passed, on a machine with a load average of 13 to 16 on
15 cores during the run. The coverage step took 1,088 s beside the others, against 828 s alone on
bcb121b, and the bench step of the top took 1,084 s. The mutants step took 1,786 s, against
1,046 s in the CI run of c1f2428, and the whole run 29.8 minutes. The tenth run adds at most 4 s
to each pass over the bench, so most of that increase is the machine's load and the coverage
step's own builds, but the CI run is now over its aim of 20 minutes. The mutant figures did not
change (24 of 30 and 16 of 20).

The three points added are branch arms on lines that were already reached, so the line figure
does not move. Nothing is excluded. The ten points still unreached at e927b08 are:

.. list-table::
   :header-rows: 1

   * - file
     - points
     - why not reached
   * - cre_apb_bridge.sv
     - 5 (lines 119, 126, 127, 129 twice)
     - The ``WAIT_ACK_LOW`` state, for an access that starts while the acknowledge of the previous one
       is still high. The core lowers ``ack`` a few core cycles after ``req`` falls, and at 943 ps
       against a 10 ns ``apb_pclk`` the synchronized copy is low before the next access phase can
       begin, also for back-to-back transfers. It is reached only with a slower core clock.
   * - cre_config.sv
     - 2 (lines 107, 177)
     - Decoding of ``STATUS`` in the core domain. The APB side answers ``STATUS`` itself and never
       passes that address to the core.
   * - cre_slice_metadata.sv
     - 1 (line 98)
     - A shift of the command queue, which needs two commands in the queue when the head issues.
       The top sends a slice at most one command every other cycle, and at two lanes the port
       holds a command for one cycle at a time (a start, a contribution decision, an abort
       decision), so the head has always left before the next command is loaded. The aborts under
       grants in the coverage run did not reach it either.
   * - cre_sched_pool.sv
     - 1 (line 53)
     - A move of four slots from the push buffer with four places free in the prefetch buffer.
       While the free list is empty, moves start as soon as one place is free, so this needs the
       list to run empty just as the push buffer reaches four slots with four places free. No run
       produced it, and no case was written for it.
   * - cre_sched_tenant.sv
     - 1 (line 110)
     - The floor of the open count at zero. Every release follows a grant of the same tenant, so
       the count never goes below zero.

These reasons are argued from the RTL and the specification and not proved. The command queue and
the push-buffer move are the two that a proof or a change of the clock ratio could still reach.

The coverage run also showed a gap in the reference model. It dates an abort from the end of its
APB write, while the scheduler holds the slice out of arbitration from the raise, which comes
earlier in the access. With requests in every cycle, the four busy answers of the first abort's
hold were reported as unexplained. The case sets the model's abort date at the start of the write
as well, and the model should date the abort itself.
