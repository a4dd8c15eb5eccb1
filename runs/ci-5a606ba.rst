ci-5a606ba: CI on the commit after signoff-5
============================================

``.ci/run`` on a clean clone of commit 5a606ba with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, while the ECO revision's sign-off run shared
the machine: CI PASS, wall time 1,684 s.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          4
   ci-cases                     passed          5
   ci-function                  passed       1680
   place                        passed        153
   ci-place-checks              passed          1
   check-floorplan              passed          8
   check-floorplan-selftest     passed         17
   ci-early                     passed        813
   equiv                        passed         65
   wall time 1681 s
   CI PASS

The function step ends SIGNOFF PARTIAL with the mutation check open under
its pending row, 25 of 30, as in signoff-5.
