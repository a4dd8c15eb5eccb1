ci-592b5ea: CI with the scan order's own check
==============================================

``.ci/run`` on a clean clone of commit 592b5ea with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, beside the ECO revision's sign-off command of
signoff-8 and a route-14 rebuild: CI PASS, wall time 1,681 s.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          4
   ci-cases                     passed          5
   ci-function                  passed       1678
   place                        passed        152
   ci-place-checks              passed          2
   check-floorplan              passed          7
   ci-selftests                 passed         25
   ci-early                     passed        807
   equiv                        passed         54
   wall time 1679 s
   CI PASS

The new step ``ci-selftests`` runs the floorplan check's self-test and
``make scan-order-selftest``: the scan order script passes on the placed
database, and its two fault copies fail on the joint check and on changed
drivers. The placement in CI is the one before the scan order, which runs
after the clock tree, so CI does not build the leaf-ordered chains
themselves.
