ci-0e425a5: CI with the spare field and the metal-only ECO
==========================================================

``.ci/run`` on a clean clone of commit 0e425a5 under /var/cache with an
empty HOME and ``CI_JOBS=4 NUM_CORES=3``, beside a sign-off timing run of
the 1.15 GHz grade: CI PASS, wall time 867 s. The placed design of this
run carries the spare field, and the floorplan check and the self-tests
hold it to its plan. An earlier start on 0cdd521 ran out of disk while
the layout step wrote its reports and was stopped; a second start in the
same folder failed its function step because the stopped run's sign-off
had left files in the output folder. Neither is a result of the design.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          4
   ci-cases                     passed          4
   ci-function                  passed        864
   place                        passed        133
   ci-place-checks              passed          2
   check-floorplan              passed          7
   ci-selftests                 passed         52
   ci-early                     passed        653
   equiv                        passed         52
   wall time 864 s
   CI PASS
