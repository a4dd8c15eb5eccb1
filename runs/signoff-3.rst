signoff-3: whole sign-off run of commit 31f7d37 (route-6)
=========================================================

``make signoff`` ran on a clean checkout of commit 31f7d37, with ``build/``
linked to an empty folder: synthesis (144,808 cells, 38,491 registers), the
layout to GDS (route-6), the hand-off views, the sign-off command with
``-j 6 --record``, then the targets check and the scan-shift and
reset-from-X netlist simulations. The layout stages took 25 minutes from
synthesis to the views.

The sign-off command in that run (recorded as signoff-3a) did not finish: 11 minutes in, the kernel's
out-of-memory killer ended it (its main process, 12.4 GB), while a partial
sign-off run of route-5 and other jobs shared the machine. ``make signoff``
went on to its own checks, which passed (below), and ended with a failure.
The partial run was stopped, and the sign-off command was run again alone on
the same build: ``signoff run signoff/cobourg_ldpc.toml -D build=build/flow
-j 4 --record --out build/flow/signoff``, from the same checkout. Its
figures are ``runs/signoff.csv``. It took 165 minutes.

While it ran, the pending row ``cobourg_ldpc:record`` was taken out of the
checkout's ``signoff/pending``, since this run records its figures; the row
had nothing left under it.

Verdict: SIGNOFF FAIL, 26 checks passed, failed: goals and record;
not applicable: lock (no locked folder beside the checkout), frozen,
antenna, rebuilt, levels, faults.

- record: "nothing fails under the pending row cobourg_ldpc:record: remove
  the row". The command read ``signoff/pending`` before the row was taken
  out; the row is gone from the committed file.
- goals: the die-area goal passed (113,834 um2, 112,500 to 115,000). The
  die-aspect goal ended in error: "this run measured no figure width_um";
  the locked goal's formula is ``width_um / height_um``, while the command
  measures ``die_width_um`` (425.574) and ``die_height_um`` (267.484), a
  ratio of 1.591 inside 1.58 to 1.62. It stands in ``signoff/pending`` as a
  limit that misstates the figure names.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func, SS); func TT, FF; shift SS
     - +25.7 ps; +166.2, +213.9; +189.9 ps
   * - hold slack, worst (FF, both modes); SS; TT
     - +5.9 ps; +18.9; +14.9 ps
   * - clock latency (SS), skew, port skew, clock slew
     - 362 ps, 68.7 ps, 34.5 ps, 32.3 ps
   * - cells after synthesis (the command's count), placed cells, registers
     - 144,784 (144,355 logic), 181,181, 38,491
   * - die, core, cell area, utilization
     - 425.574 x 267.484 um = 113,834 um2; 110,952 um2; 28,842 um2; 51.7%
   * - wire length, vias
     - 2.27 m, 2,079,017
   * - power on the workload (TT)
     - 183.6 mW: macros 136.2, internal 96.7, switching 19.5, leakage 3.4,
       clock 11.7
   * - static IR drop, worst rail
     - 1.74% (12.2 mV); VDD 1.54%, VSS 1.74% by the command's logs
   * - DRC
     - 0 violations in the judged rules; 119,273 stock-deck markers not
       judged; 233 windows
   * - router markers
     - 0
   * - exceptions, crossings
     - 16, 173
   * - bench, coverage, mutants
     - 1,494 cycles an iteration; 99.8% lines, 99.1% branches; 26 of 30,
       17 of 20 in control logic

Project checks in ``make signoff``
----------------------------------

.. code-block:: text

   19 passed, 0 failed                                      (make check-targets)
   PASS  outline  425.6 x 267.5 um, 1.591:1, long edge south
   PASS  utilization  51.7% of the core (cells, taps and macros); 46% at the start, at most 58% placed
   PASS  slvt_share  13125 of 181181 logic cells SLVT (7.2%), at most 28%
   scan shift PASS: 16 chains, 256 bits each after the chain length
   chain  7  clk   length  2563  inverted  compared 256  mismatches  97  X   0  FAIL  first error at bit 3
   scan shift: the netlist passes and the fault copy fails
   reset from X PASS: 6 outputs
   m_dec_tlast   clk   in reset -   after release  809 samples  X  809  high    0  FAIL  first error at 45.313 ns
   reset from X: the netlist passes and the fault copy fails

The lines with FAIL are the fault copies, which must fail.

Layout
------

Route-6 is described in its own record (hold buffers by class, worst paths
by group at SS and FF, congestion). Its flow figures: setup +19.6 ps at SS,
hold +5.9 ps at FF, 15,286 hold buffers, 181,181 logic cells, 0 router
markers, grant loop 107.1 ps at SS.

After this run, commit 0b87a5e connected the scan output buffers to the
supplies where the stitch adds them; the placed-design check of CI had
found them without supplies until the final report's global connection.
Its layout, route-7 (same synthesis, 8 threads), has a routed DEF and
netlist byte-identical to route-6's; the GDS files are of equal length and
differ in 1,902 bytes, all in the library and structure date records.

Excerpt of the command's output
-------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 125 s
   PASS  structure    7 of 7 items passed, 217 s
   PASS  placement    4 of 4 items passed, 264 s
   PASS  grid         7 of 7 items passed, 464 s
   PASS  bench        16 of 16 items passed, 1177 s
   PASS  coverage     3 of 3 items passed, 1194 s
   PASS  equiv        6 of 6 items passed, 1278 s
   PASS  crossings    8 of 8 items passed, 1422 s
   PASS  macros       11 of 11 items passed, 2334 s
   PASS  electrical   13 of 13 items passed, 2950 s
   PASS  parasitics   3 of 3 items passed, 2964 s
   PASS  slack        36 of 36 items passed, 2979 s
   PASS  corners      11 of 11 items passed, 2981 s
   PASS  lvs          7 of 7 items passed, 3171 s
   PASS  rtl          7 of 7 items passed, 3368 s
   PASS  power        4 of 4 items passed, 3624 s
   PASS  ir           2 of 2 items passed, 4884 s
   PASS  gatesim      24 of 24 items passed, 5237 s
   PASS  exceptions   3 of 3 items passed, 5405 s
   PASS  constrained  19 of 19 items passed, 5406 s
   PASS  clocks       16 of 16 items passed, 5407 s
   PASS  sdc          23 of 23 items passed, 5407 s
   PASS  routing      6 of 6 items passed, 7487 s
   PASS  drc          3 of 3 items passed, 9817 s
   PASS  mutants      2 of 2 items passed, 9872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   ERROR goals        3 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
      error die_aspect: this run measured no figure width_um; it has all_levels_cells, bench_bg2_z192_iterat
      fail pending/*: nothing fails under the pending row cobourg_ldpc:record: remove the row
   SIGNOFF FAIL cobourg_ldpc (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

After the run
-------------

With the record row removed and the die-aspect row added to
``signoff/pending``, the command ran once more on the same build with
``--only size,goals,record`` (no ``--record``): record passed, 2 of 2 items,
and the die-aspect item was marked open under its pending row. In a run
with ``--only`` the other goals have no figures to read, so goals reported
an error there and that run says nothing about them; the whole run above
passed the die-area goal.

.. code-block:: text

   PASS  record       2 of 2 items passed, 0 s
   ERROR goals        0 of 3 items passed, 0 s
         error die_aspect: this run measured no figure width_um; ... [open: the locked goal computes width_um / height_um, ...]
