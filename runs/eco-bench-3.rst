eco-bench-3: the rule checked at the ports
==========================================

Commit 6590eca adds to the ECO bench's ``combine_bg1`` run a check of the
load-priority rule that the ports show: the first checkpoint's load runs
once alone and once against the clear of the next tag's 102-word region,
with the input buffer empty, and the delay that the clear adds to the
dump must be the reference model's within 3 cycles (77 with the rule, 102
without). Details are in the verification plan (Mutation survivors).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``combine_bg1`` on the ECO RTL
     - delay 76 cycles, BENCH PASS
   * - ``combine_bg1`` on a scratch copy with mutant 12 made by hand
     - delay 101 cycles, BENCH FAIL, as it must
   * - ``make eco-bench`` (bench and coverage of the ECO revision)
     - bench 16 of 16, coverage 99.8% of lines and 99.2% of branches
   * - base bench (``--only design,bench`` on the base configuration)
     - design 14 of 14, bench 16 of 16
   * - ECO mutation check (``--only mutants -j 3``, folder ``so_eco_mut``)
     - 27 of 30 (90%), 17 of 20 in control logic (85%); mutant 12 caught by
       ``combine_bg1``; survivors 4, 6, 11, 94, 99, 109

Not covered: a load's win on a combiner write followed by a read of the
same word (all 25 wins of the run fall on the clear), and a mutant that
ignores the buffer condition in the other direction (stuck at 1), which
was not run.
