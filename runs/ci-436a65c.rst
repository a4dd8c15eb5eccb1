ci-436a65c: CI on release 1.3's records
=======================================

``.ci/run`` on a clean clone of commit 436a65c under /var/cache with an
empty HOME, at the test command's own setting (``make ci CI_JOBS=4
NUM_CORES=4``), from 02:08 to 02:35. Beside it ran the base revision's
``--release`` run of signoff-12 (four jobs), so the machine's 15 cores
were shared. The lock check had no locked copy beside the clone and was
not applicable, as in every clean-clone CI run.

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          3
   ci-cases                     passed          3
   ci-function                  passed       1531
   ci-eco-function              passed       1617
   place                        passed        111
   ci-place-checks              passed          1
   check-floorplan              passed          6
   ci-selftests                 passed         57
   ci-early                     passed        420
   equiv                        passed         48
   wall time 1618 s
   CI PASS

It is the first CI run on the mended RTL with the race bench in both
configurations' coverage and mutation checks, and with an empty pending
list. The wall time, 27 minutes, is over the aim of about 20. The two
function steps take nearly all of it, their mutation checks most of that.
Later commits up to the release records change documents, run records and
the 1.15 GHz grade's outline in the flow settings, in the branch that only
a run with ``CORE_PERIOD`` set takes, which no CI step does.
