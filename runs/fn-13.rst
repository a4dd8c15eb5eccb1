fn-13: function checks of the mended RTL, and the race bench's runs
===================================================================

Runs of ``signoff run --only`` on the RTL with the region and reset mends,
each with its own ``--out``, that decided the pending list and showed the
race bench failing before the mends. None of them ran a layout.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, configuration
     - checks
     - result
   * - ``so_pre_cov``
     - 81871e8 (before the mends) with the race bench, base
     - coverage (which runs the extra benches)
     - FAIL: ``region_release`` 120 failed checks, ``reset_release`` 16 of
       32 combinations failed
   * - ``so_fn``
     - mended RTL with the race bench, base
     - bench, coverage, mutants (14 minutes, four jobs)
     - SIGNOFF FAIL on the pending row alone: mutants 26 of 30 (86.7%) and
       17 of 20 (85%), both bars met, so the row
       ``cobourg_ldpc:mutants:all`` had nothing failing under it
   * - ``so_fast_fn``
     - 98f6985's RTL, 1.15 GHz configuration
     - lock, design, bench, coverage, mutants (1,089 s for mutants, three
       jobs)
     - SIGNOFF FAIL on the grade's pending row alone: mutants 26 of 30 and
       17 of 20
   * - ``so_eco_fn``
     - 98f6985's RTL, ECO configuration with the race bench
     - lock, design, bench, coverage, mutants (1,205 s, three jobs)
     - SIGNOFF PARTIAL, all five passed: 27 of 30 and 17 of 20 caught

.. code-block:: text

   so_pre_cov, region_release:
   ERROR 31940.825 ns, cycle 33872: case A with block C, A freed by its decode, d = -9: refusal packet with code 2, m_dec_tuser 2047
   ERROR ... case B, A freed by its decode, d = -13: STATUS shows a largest free range of 128: B is at neither word 26 (A in use, 68 free) nor word 0 (A free, 94 free)
   so_pre_cov, reset_release:
   combination 1 (late: u_rst_core): release: not done after 4000 cycles (... output beats 0 of 416)
   combination 4 (late: u_rst_desc): REFUSED reads 1, 0 expected
   so_fast_fn:
   FAIL  mutants      2 of 3 items passed, 1089 s
           fail pending/all: nothing fails under the pending row cobourg_ldpc_fast:mutants:all: remove the row

Both mutation rows were removed from ``signoff/pending`` (commits bc32dc9
and 4b1d7f3). The whole run signoff-12 then confirmed the base's figure
(26 of 30) with SIGNOFF PASS. The survivors of the new draw are 4, 6, 11
and 12, and 94, 99 and 109 in control logic (Cobourg-LDPC verification,
Mutation survivors). The race bench catches no mutant that the top-level
bench misses.

The grant loop was measured by ``make grant-loop NUM_CORES=2`` on
signoff-12's build (layouts of 8d69ad5), the flow's timer on the routed
databases: base +105.5 ps setup at SS and +34.1 ps hold at FF; with the
ECO rule (variant ``eco_metal``) +90.3 ps and +34.1 ps, the rule's ends
+276.3 ps and +76.7 ps.

Not run: the 1.15 GHz grade's layout from the mended RTL.
