fn8: ECO function checks after the rmw_win fix
==============================================

A clean clone of commit f5e6ec8 beside the working checkout ran ``make
eco-rtl`` and ``signoff run signoff/cobourg_ldpc_eco.toml --only
lock,design,bench,coverage,mutants -j 6``, 11:39 to 11:49:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 610 s
   SIGNOFF PARTIAL cobourg_ldpc_eco (not signed off): 5 passed

The mutation check that failed to start in signoff-7 now runs and meets
both bars. The layout checks were not repeated; they are signoff-7's,
whose ECO layout this commit does not change.
