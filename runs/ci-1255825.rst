ci-1255825: CI on a clean clone
===============================

``.ci/run`` ran on a clean clone of commit 1255825 with an empty HOME and
passed every step in about 27 minutes:

.. code-block:: text

   CI ci-model passed in 6 s
   CI ci-cases passed in 7 s
   CI ci-function passed in 796 s
   CI place passed in 140 s
   CI ci-place-checks passed in 2 s
   CI check-floorplan passed in 7 s
   CI check-floorplan-selftest passed in 18 s
   CI ci-early passed in 572 s
   CI equiv passed in 54 s

The function step gave these figures:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     lines 99.8%, branches 99.1%
   PASS  mutants      2 of 2 items passed     27 of 30 (90%), control 15 of 20 (75%)
   backtoback: 11625 LLR beats in 11868 cycles, 0.980 beats a cycle
   figures: bench_bg2_z192_iteration_cycles=1494

The lock check had nothing to compare, since the clone stands alone. The
later commits up to the hand-off change documents, run records and the
pending list only, and CI was not run on them again.
