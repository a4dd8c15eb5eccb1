ci-0f71e01: CI with the ECO revision's function checks
======================================================

Until commit 0f71e01 no CI step applied ``eco/rtl.patch`` and
``eco/tb.patch`` or ran any check of ``signoff/cobourg_ldpc_eco.toml``. A
base change that broke the patch or the ECO revision's assertions passed
CI and would have shown only in the next whole sign-off run. The new step
``ci-eco-function`` builds the ECO sources with ``make eco-rtl`` and runs
the ECO configuration's lock, design, bench, coverage and mutants checks
into ``build/signoff/ci_eco``, with its log in
``build/flow/ci/function_eco.log``. The arbiter unit runs
(``arbiter_directed``, ``arbiter_random`` with seeds 1 and 2) and the
``rmw_win`` bench are the configuration's extra benches, and they run
inside the coverage and mutation checks. The function checks of both
configurations now share ``CI_JOBS``, the ECO's taking the larger half, so
``make ci CI_JOBS=4 NUM_CORES=4`` still counts 15 cores.

Whole run
---------

``.ci/run`` on a clean clone of commit 0f71e01 under /var/cache with an
empty HOME, beside a whole sign-off run and other runs: CI PASS, wall time
3,125 s. The run had a reduced share of the machine, six CPUs. The budget
check refuses ``CI_JOBS=1 NUM_CORES=1 CI_CORES=6``, because one core
cannot serve both function steps, and ``CI_JOBS=2 NUM_CORES=1`` counts
7 cores:

.. code-block:: text

   ci: CI_JOBS=1 leaves the base's function checks no core
   ci: CI_JOBS=2 and NUM_CORES=1 take 7 cores, over CI_CORES=6

We therefore ran ``CI_JOBS=2 NUM_CORES=1 CI_CORES=7`` with the whole run
held to six CPUs by affinity (``taskset -c 9-14``). Each function step
ran one job and each layout step one core, and the three short checks
after placement shared the six CPUs with the rest for about a minute. The
test command's own setting (two jobs for each function step, four cores
for each layout step) was not measured.

======================== ================================ ================================
step                     ci-0e425a5                       ci-0f71e01
======================== ================================ ================================
settings                 ``CI_JOBS=4 NUM_CORES=3``        ``CI_JOBS=2 NUM_CORES=1``, 6 CPUs
ci-model                 4 s                              4 s
ci-cases                 4 s                              4 s
ci-function              864 s (4 jobs)                   3,069 s (1 job)
ci-eco-function          no such step                     3,125 s (1 job)
place                    133 s                            261 s
ci-place-checks          2 s                              2 s
check-floorplan          7 s                              10 s
ci-selftests             52 s                             58 s
ci-early                 653 s                            1,075 s
equiv                    52 s                             94 s
wall time                864 s                            3,125 s
======================== ================================ ================================

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          4
   ci-cases                     passed          4
   ci-function                  passed       3069
   ci-eco-function              passed       3125
   place                        passed        261
   ci-place-checks              passed          2
   check-floorplan              passed         10
   ci-selftests                 passed         58
   ci-early                     passed       1075
   equiv                        passed         94
   wall time 3125 s
   CI PASS

At this share the run is 52 minutes, well over the aim of about 20. The
mutation checks take nearly all of both function steps (3,057 s of the
base's and 3,122 s of the ECO's). At the test command each configuration
gets two jobs, and the base's function step alone took 1,578 s and
1,636 s at two jobs in runs ci-541752f and ci-02443d0, so CI is expected
over the aim there too. The README lists this as open.

The ECO step gave the ECO revision's figures of signoff-9: 1,494 cycles an
iteration on BG2 with Zc = 192, 99.8% of lines and 99.2% of branches
covered, and 27 of 30 mutants caught (90%), 17 of 20 in control logic
(85%). Every arbiter unit run and ``rmw_win`` ended BENCH PASS, the latter
with 0 load wins on a read-modify-write's write.

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 746 s
   PASS  bench        16 of 16 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 3122 s
   figures: bench_bg2_z192_iteration_cycles=1494 bench_llr_longest_stall_cycles=92

The lock check was not applicable in the clone, which has no locked copy
beside it, as for the base's and the 1.15 GHz grade's configurations in
the same run. In the working checkout, beside the locked copy, the ECO
configuration's lock check passes 2 of 2.

Bad inputs
----------

Two copies of the tree, not committed, ran the step alone
(``make ci-step-ci-eco-function``).

In the first, the line ``.app_wdata      (app_wdata)`` of
``rtl/cobourg_ldpc.sv``, on which the patch's hunk for the arbitration
checks anchors, was reflowed to a single space. The step failed at once:

.. code-block:: text

   1 out of 1 hunk FAILED -- saving rejects to file rtl/cobourg_ldpc.sv.rej
   eco: eco/rtl.patch does not apply
   ci-eco-function              failed          0
   CI FAIL

In the second, the load's win term in ``rtl/bank_arbiter.sv`` asked for
eight free entries instead of four. That line lies outside the patch's
context, so the patch still applies, and the base configuration's bench
check passes 16 of 16 on this copy. The step, at ``CI_JOBS=4``, failed
after 346 s:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 337 s
           error run: run test=arbiter_directed of bank_arbiter_tb does not pass: BENCH FAIL, after: ERROR cycle 24: four free entries: load_grant 00 with load_req ff; see build/signoff/ci_eco/coverage/line1/test=arbiter_directed.log
   PASS  bench        16 of 16 items passed, 340 s
   ERROR mutants      0 of 1 items passed, 342 s
   signoff: no PARTIAL verdict in build/flow/ci/function_eco.log

Note that the ECO configuration's bench check passed on that copy too. It
runs the listed bench alone, and the extra benches are judged only inside
the coverage and mutation checks, so the step needs those groups to see a
broken rule.
