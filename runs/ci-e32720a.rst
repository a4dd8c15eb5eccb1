ci-e32720a: CI failed on the reset-arc bounds
=============================================

``.ci/run`` on a clean clone of commit e32720a with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, beside the base revision's sign-off command of
signoff-6: CI FAIL, wall time 1,613 s.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          3
   ci-cases                     passed          3
   ci-function                  passed       1612
   place                        passed        135
   ci-place-checks              passed          1
   check-floorplan              passed          5
   check-floorplan-selftest     passed         18
   ci-early                     failed        762
   equiv                        passed         57
   CI FAIL

The early sign-off's constraint audit failed:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 760 s
           fail limits/func: set_max_delay: 10 (at most 0.943)
           fail limits/shift: set_max_delay: 10 (at most 0.943)

The specification's limits allow no ``set_max_delay`` longer than one core
period (943 ps). Commit bb6e3a9 had bounded the ``presetn`` arc to
``pready`` and every shift-mode reset arc to 10 ns, one period of their
ports' clocks. A bound of 943 ps cannot serve those ports, since the timer
subtracts the output delay (4,500 ps for ``pready``, 3,000 ps in shift)
and the arc would then need a negative delay. Those arcs are unbounded
again, with the reason in the constraints and the integration notes. The
three ``rst_n`` arcs of the functional mode keep their 943 ps bound.

The function step passed as before: design 14 of 14, bench 16 of 16,
coverage, and the mutation check open under its pending row (25 of 30).
