ci-541752f: CI with the 1.15 GHz configuration
==============================================

``.ci/run`` on a clean clone of commit 541752f with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, beside the ECO revision's sign-off command of
signoff-9 and a sign-off timing run of the 1.15 GHz grade: CI PASS, wall
time 1,578 s. This commit reads the period of both modes' constraints from
``CORE_PERIOD``, splits the sign-off configurations' shared part into
``signoff/cobourg_ldpc.common.toml`` and adds the grade's lock and design
checks to the function step.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          4
   ci-cases                     passed          3
   ci-function                  passed       1578
   place                        passed        121
   ci-place-checks              passed          1
   check-floorplan              passed          7
   ci-selftests                 passed         24
   ci-early                     passed        625
   equiv                        passed         60
   wall time 1578 s
   CI PASS

The grade's part of the function step. The clone stood where no locked
copy lies beside it, so the lock check had nothing to compare and was not
applicable, as for the base configuration in the same run; in the working
checkout, beside the locked copy, it passes 3 of 3.

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   SIGNOFF PARTIAL cobourg_ldpc_fast (not signed off): 1 passed; not applicable: lock
