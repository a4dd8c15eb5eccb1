eco-bench-1: bench of both revisions
====================================

The bench check ran on the base sources and on the ECO revision's patched
copy (``make eco-rtl``), with three jobs each, at commit 421b5a1. The ECO run
added the coverage check, which also runs the arbiter's unit bench.

.. code-block:: text

   base:  PASS  bench        16 of 16 items passed, 50 s
          figures: bench_bg2_z192_iteration_cycles=1494
   ECO:   PASS  bench        16 of 16 items passed, 103 s
          PASS  coverage     3 of 3 items passed, 107 s
          figures: bench_bg2_z192_iteration_cycles=1494 bench_llr_longest_stall_cycles=92
          lines 99.8%, branches 99.2%

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - longest ``s_llr_tready`` stall, ``backtoback``
     - 92 cycles
     - 92 cycles (limit 95)
   * - LLR acceptance, ``backtoback``
     - 0.980 beats a cycle
     - 0.980 beats a cycle
   * - ``bg2_z192_iteration_cycles``, ``workload``
     - 1,494
     - 1,494
   * - arbiter unit runs (directed, random seeds 1 and 2)
     - not applicable
     - pass; 20,002 cycles checked a random run, about 3,900 load wins and
       1,200 cycles held by the buffer in each

The stall is the same because the load never wins in ``backtoback``. A
counter added to a simulation copy of the arbiter (not part of the project)
counted 0 wins and 98 cycles with the priority held by a nearly full buffer
there, and 4 wins in ``stalls``, whose stream has gaps. So the top-level
bench does not reach the three extra stall cycles that the specification
derives for the ECO revision, and the bound rests on the derivation and the
cycle model.

The unit bench failed as it should on a copy of the arbiter that let the
load win with three free entries. Mutation, the netlist simulations and
every layout check were not run on the ECO revision, which has no layout
yet. The bench check runs only the top-level runs. The unit runs ran inside
the coverage check, whose logs were read: all three end with ``BENCH PASS``.
