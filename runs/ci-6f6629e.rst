ci-6f6629e: CI steps side by side
=================================

The CI steps used to run one after another, and the last recorded run took
about 27 minutes. Only the function checks and placement need nothing but
the sources, and every check after placement needs only the placed design.
Commit 6f6629e therefore starts the model, case and function checks and
placement together, and the five checks of the placed design together once
placement has passed. The early sign-off now takes ``NUM_CORES`` cores
instead of every core of the machine.

``.ci/run`` ran twice on clean clones with an empty HOME and
``CI_JOBS=4 NUM_CORES=4``: once on commit 0483de7, before the change, and
once on commit 6f6629e. Both passed every step. Other jobs shared the
machine during both runs. Its five-minute load was about 8 to 10 during the
first and 10 to 15 during the second, so single steps took longer in the
second run.

======================== ======== ========
step                     0483de7  6f6629e
======================== ======== ========
ci-model                 4 s      6 s
ci-cases                 4 s      7 s
ci-function              1,059 s  1,173 s
place                    200 s    209 s
ci-place-checks          2 s      4 s
check-floorplan          10 s     19 s
check-floorplan-selftest 22 s     47 s
ci-early                 497 s    701 s
equiv                    60 s     106 s
whole run                1,860 s  1,176 s
======================== ======== ========

The run now takes as long as the function checks, and placement with the
early sign-off after it ends about four minutes before them. The mutation
check takes nearly all of that time (1,170 s of the 1,173 s), so a shorter
run needs more cores for it. The summary of the second run:

.. code-block:: text

   step                         result    seconds
   ci-model                     passed          6
   ci-cases                     passed          7
   ci-function                  passed       1173
   place                        passed        209
   ci-place-checks              passed          4
   check-floorplan              passed         19
   check-floorplan-selftest     passed         47
   ci-early                     passed        701
   equiv                        passed        106
   wall time 1173 s
   CI PASS

The function checks gave the same figures in both runs: 1,494 cycles an
iteration on BG2 with Zc = 192, 99.8% of lines and 99.1% of branches
covered, and 27 of 30 mutants caught, 15 of 20 in control logic. The
equivalence check ended EQUIVALENT in both. The lock check had nothing to
compare, since each clone stands alone.

The CI machinery was also run on bad inputs. With the synthesis,
layout and equivalence tools and the sign-off command left off PATH,
``.ci/run`` named each of them and stopped before any step. With a missing case folder
the case check failed, the model check still ran and passed, and the run
ended CI FAIL. With an RTL file that does not exist, placement failed, the
check that waits for it was listed as not run, and the run ended CI FAIL.
With ``NUM_CORES=8`` the run is refused before any step starts, because
the steps side by side would then take 23 cores.
