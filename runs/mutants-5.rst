mutants-5: function checks on the RTL with the load-priority flip-flop
======================================================================

The sign-off command's function checks were run on the RTL of commit
edbaa2c before its layout, for both revisions, at four jobs:
``signoff run signoff/cobourg_ldpc.toml --only lock,design,bench,coverage,mutants``
(folder ``so_func``) and the same on ``signoff/cobourg_ldpc_eco.toml``
(folder ``so_eco_func``).

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - bench
     - 16 of 16
     - 16 of 16, FIGURE bg2_z192_iteration_cycles 1494, longest LLR stall 92
   * - coverage, lines / branches
     - passed
     - 99.8% / 99.2%
   * - mutants, all
     - 25 of 30 (83.3%, at least 85): FAIL
     - 26 of 30 (86.7%)
   * - mutants, control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The new survivor in both is mutant 12, ``free_entries >= 4`` stuck at 0
in the win term. In the base revision no input reaches it (the flag's
next state is 0), and it is a listed miss in ``signoff/pending``. In the
ECO revision it moved only cycles, which the top-level bench did not
check; the arbiter's unit bench would fail on it but never runs on the
mutated design, because the check mutates the flattened top alone. The
other survivors are 4, 6, 11, 29, 94, 99 and 109 as in the verification
plan. Run eco-bench-3 adds the port-level check that catches 12 in the ECO
revision.
