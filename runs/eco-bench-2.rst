eco-bench-2: stalls of both revisions after the review of the rule
==================================================================

The ECO revision's bench and coverage check ran at commit c82140b
(``make eco-bench``, two jobs), with the new assertions and the limit of
105 cycles on ``backtoback``. The base sources ran ``backtoback`` and
``stalls`` with the same bench in a simulation copy that added a monitor of
stall runs, clears and load wins (not part of the project). The ECO
sources ran the same copy for the win counts.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 183 s
   PASS  bench        16 of 16 items passed, 183 s
   figures: bench_bg2_z192_iteration_cycles=1494 bench_llr_longest_stall_cycles=92
   backtoback: longest LLR stall 92 cycles
   stalls: longest LLR stall 23 cycles in short
   stalls: longest LLR stall 2732 cycles in fail_then_pass

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - ``backtoback``, clear of 102 words: buffer at the start, window beats, stall
     - 16, 12, 92 cycles
     - 16, 12, 92 cycles
   * - ``backtoback``, clear of 78 words
     - 16, 9, 70 cycles
     - 16, 9, 70 cycles
   * - load wins, ``backtoback`` and ``stalls``
     - none
     - 0 and 4
   * - ``stalls``, longest stall (a copy held for its load)
     - 2,732 cycles
     - 2,732 cycles
   * - ``stalls``, clears of 26 words starting with 7 beats
     - 26 cycles each, no stall
     - 28 cycles each (2 wins), no stall

The old derivation took the buffer as empty when a clear starts. In both
revisions it is full at every clear of ``backtoback``, because the combiner
takes fewer than one beat a cycle, and the stall is the clear less the 12
beats that the combiner's windows take at its start. With the buffer full no
load can win, so the two revisions match. The four wins of ``stalls`` fall
into clears that started with 7 beats, which they lengthen by two cycles
without a stall. The 2,732-cycle stall is a copy waiting for its block's
load behind a decode, in both revisions, and is longer than any clear.

Each new assertion was seen to fail on a copy of the ECO sources with one
fault, run on ``backtoback`` and ``stalls``:

.. list-table::
   :header-rows: 1

   * - fault
     - assertion that failed
   * - load requests in the cycle after a step's last grant
     - idle cycle after a step granted in full, both runs
   * - load drops its refused banks
     - refused load bank requested again, both runs
   * - priority set after two refusals
     - ``load_priority`` equals ``refusals == 3``, both runs
   * - clear drops the request of a bank the load won
     - refused combiner request held, ``stalls`` only (``backtoback`` has no
       win)

The combiner's write-flag and address checks have not been seen to fail.
Mutation, the netlist simulations and the layout checks were not run on the
ECO revision, which still has no layout. No bench run plays a repeat copy
with a load running just before a new region, or a checkpoint followed at
once by a copy of the same block. These rest on the cycle model.
