mutants-6: survivors 4, 6, 11 and 29 of the base revision, run
================================================================

The function checks were run on the RTL of commit 5cc6206 at two jobs:
``signoff run signoff/cobourg_ldpc.toml --only
lock,design,bench,coverage,mutants -j 2`` (folder ``mutcheck``). Its
mutated design is the same as that of ``so_func`` (mutants-5), so the
numbers of the draw hold.

Each of the survivors 4, 6, 11 and 29 was then made by hand in a scratch
copy of the RTL, run through the bench, and given a targeted input. The
details and counters are in the verification plan (Mutation survivors,
Attempts on survivors 4, 6, 11 and 29).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``mutcheck``: lock
     - FAIL, ``signoff/cobourg_ldpc.limits.toml`` differs from the lock as
       committed (the goal's ``value`` line); not caused by this run
   * - ``mutcheck``: design, bench, coverage
     - PASS, 14 of 14, 16 of 16, 3 of 3
   * - ``mutcheck``: mutants
     - OPEN as listed, 25 of 30 (83.3%, at least 85) and 17 of 20 in
       control logic (85%), 1,646 s; survivors 4, 6, 11, 12 and 29, and 94,
       99 and 109 in control logic, as in ``so_func`` (90 is caught by a
       hang in ``apb`` here and by a failure there)
   * - scratch copies of 4, 6, 11 and 29, twelve runs from zeros and from a
       random start
     - 24 of 24 passed on each
   * - the check's mutated design with ``+signoff_mutant`` 4, 6, 11, 29 and
       none, the same runs
     - 24 of 24 passed on each
   * - ``sweep_a`` and ``sweep_b`` on 4, ``fifo_sizes`` on 6, all three
       on 11 and 29, and on the unchanged RTL, both starts
     - all passed
   * - fault 4 moved to slot 0 of bank 6 (scratch)
     - fails ``combine_bg2``, ``sweep_a`` and ``sweep_b``, passes
       ``small_zc``
   * - 29 widened to every inlined copy of the scan size (scratch)
     - fails ``desc_errors`` at descriptor 18, passes the other eleven runs

No legal input reaches any of the four, so the bench is unchanged and the
base's bar stays open in ``signoff/pending``. The earlier description of
29 (65 or 49 lanes, only BG1 at ``Zc`` = 192) was wrong and is corrected
in the plan. Not run: a reset below the minimum with a beat offered at the
one edge of the synchronized reset, which would show 11.
