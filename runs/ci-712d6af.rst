ci-712d6af: CI failed on the scan output buffers' supplies
==========================================================

``.ci/run`` on a clean clone of commit 712d6af, empty HOME,
``CI_JOBS=3 NUM_CORES=4``, beside a whole sign-off run: CI FAIL in 1,175 s.
Every step passed but the placed-design check:

.. code-block:: text

   place checks: FAIL supply pin scan_out_buffer_0/VDD is not on a POWER net
   place checks: FAIL supply pin scan_out_buffer_0/VSS is not on a GROUND net
   place checks: FAIL 27 more supply pins are not on a supply net
   ci-place-checks              failed          3

The scan stitch added the scan output buffers without supply connections.
Commit 0b87a5e connects them (route-7); CI on it passed (ci-0b87a5e).
Mutation in this run: 26 of 30 (86.7%), 17 of 20 in control logic; a new
survivor, 29.
