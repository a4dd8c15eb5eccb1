ci-0b87a5e: CI on the commit after signoff-3
============================================

``.ci/run`` on a clean clone of commit 0b87a5e with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, while a whole sign-off run shared the machine
(load 4 to 7): CI PASS, wall time 1,693 s. A run on commit 712d6af just
before had failed one step, the placed-design check, on the scan output
buffers without supplies; commit 0b87a5e connects them.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          7
   ci-cases                     passed          9
   ci-function                  passed       1693
   place                        passed        249
   ci-place-checks              passed          3
   check-floorplan              passed          9
   check-floorplan-selftest     passed         20
   ci-early                     passed       1116
   equiv                        passed         72
   wall time 1693 s
   CI PASS

Function checks: all twelve bench runs pass, ``FIGURE
bg2_z192_iteration_cycles 1494``; coverage 99.79% of lines (1,925 of
1,929) and 99.06% of branches (847 of 855); mutants 26 of 30 (86.7%, at
least 85) and 17 of 20 in control logic (85%, at least 70), with survivors
4, 6, 11, 29, 94, 99 and 109 (see the verification plan, "Mutation
survivors"). The thread counts were below CI's default of four and four,
so the times are not comparable with ci-6f6629e.

The commits after 0b87a5e change documents, run records,
``runs/signoff.csv``, ``signoff/pending`` and a Makefile comment. On a
clean clone of commit e8b5065, ``make ci-early NUM_CORES=8`` passed
(SIGNOFF PARTIAL, 4 checks passed, exit 0), and ``--only lock,design``
passed with the new pending file. The whole CI was not run again on
e8b5065.
