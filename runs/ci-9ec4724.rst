ci-9ec4724: CI on the base with the load-priority flip-flop
===========================================================

``.ci/run`` on a clean clone of commit 9ec4724 with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, while the whole sign-off run signoff-4 shared
the machine: CI PASS, wall time 1,561 s.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          2
   ci-cases                     passed          3
   ci-function                  passed       1552
   place                        passed        121
   ci-place-checks              passed          2
   check-floorplan              passed          6
   check-floorplan-selftest     passed         15
   ci-early                     passed        619
   equiv                        passed         53
   wall time 1553 s
   CI PASS

The function step ends SIGNOFF PARTIAL with the mutation check open under
its pending row, as intended: 25 of 30 caught (83.3%, at least 85), with
survivor 12 in the base's constant win term (see the verification plan,
"Mutation survivors"). Bench 16 of 16 and coverage 3 of 3 passed. The lock
check is not applicable in a clone that has no locked limits beside it. The
commits after 9ec4724 change the ECO bench patch, documents and run
records; CI was not run on them.
