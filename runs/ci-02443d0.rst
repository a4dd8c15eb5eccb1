ci-02443d0: CI after the walk-file refactor
===========================================

``.ci/run`` on a clean clone of commit 02443d0 with an empty HOME and
``CI_JOBS=2 NUM_CORES=3``, beside the ECO revision's sign-off command of
signoff-8: CI PASS, wall time 1,636 s. This commit changes scan stitching
(``flow/scan_stitch.tcl`` now takes its walk steps from
``flow/netlist_walk.tcl``), which CI's placement runs.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          3
   ci-cases                     passed          3
   ci-function                  passed       1635
   place                        passed        135
   ci-place-checks              passed          2
   check-floorplan              passed          8
   ci-selftests                 passed         27
   ci-early                     passed        730
   equiv                        passed         59
   wall time 1636 s
   CI PASS
