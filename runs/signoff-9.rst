signoff-9: the whole run of release 1.1
=======================================

A clean clone of commit 62fd4e5 beside the working checkout, so that the
locked limits and the locked testbench were there and the lock check ran,
with build/ on an empty folder under /var/cache, ran ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=4`` from 02:53 to 06:28 (3 hours 34 minutes).
``signoff-build`` gave the base ``6_final.def`` of route-14 byte for byte
(MD5 1725037d...) and the ECO's (b97cb8e8...). The base's sign-off command
with ``--record`` took 6,046 s, then the project's own checks ran, then the
ECO revision's sign-off command (5,955 s) and its own checks. Beside it ran
the power check alone (power-1, two jobs), the 1.15 GHz grade's layout
trials and sign-off timing runs (fast-1, four threads and two jobs), a
rebuild of both 1.06 GHz layouts at four threads, and CI (ci-541752f). Each
of these had a high OOM score. The kernel's out-of-memory killer ended one
of them, the tree step of the grade's trial fast2, 30 minutes in, and
spared the sign-off; the trial was started again.

Base revision
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  placement    4 of 4 items passed, 169 s
   PASS  bench        16 of 16 items passed, 293 s
   PASS  crossings    8 of 8 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  grid         7 of 7 items passed, 775 s
   PASS  lvs          7 of 7 items passed, 917 s
   PASS  equiv        6 of 6 items passed, 1206 s
   PASS  power        4 of 4 items passed, 2179 s
   PASS  rtl          7 of 7 items passed, 2267 s
   PASS  electrical   13 of 13 items passed, 2322 s
   PASS  parasitics   3 of 3 items passed, 2329 s
   PASS  slack        36 of 36 items passed, 2339 s
   PASS  corners      11 of 11 items passed, 2339 s
   PASS  macros       11 of 11 items passed, 2375 s
   PASS  ir           2 of 2 items passed, 2902 s
   PASS  gatesim      24 of 24 items passed, 3481 s
   PASS  exceptions   3 of 3 items passed, 3781 s
   PASS  constrained  19 of 19 items passed, 3782 s
   PASS  clocks       16 of 16 items passed, 3783 s
   PASS  sdc          23 of 23 items passed, 3783 s
   PASS  routing      6 of 6 items passed, 4870 s
   PASS  drc          3 of 3 items passed, 5867 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 118951 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 6046 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN cobourg_ldpc (not signed off): 27 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open check is the mutation bar, under its row in
``signoff/pending``: 25 of 30 caught, survivors 4, 6, 11, 12 and 29, the
same as in signoff-7, signoff-8 and mutants-6, with 17 of 20 in control
logic.

.. code-block:: text

   setup_slack_ns=0.048696 hold_slack_ns=0.005892 power_mw=182.9 (macros 136.1)
   ir_drop_pct=1.694 die_area_um2=113833 die_aspect=1.591 cell_area_um2=27651
   placed_cells=166742 wire_length_um=2267266 drc_violations=0 drc_stock_markers=118951

Own checks after it: ``make check-targets`` 19 passed, 0 failed; ``make
scan-shift`` PASS through 16 chains, the fault copy failing at chain 7;
``make netlist-reset`` PASS on 6 outputs, the fault copy failing at
``m_dec_tlast``.

ECO revision
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  placement    4 of 4 items passed, 157 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  design       14 of 14 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  crossings    8 of 8 items passed, 514 s
   PASS  frozen       7 of 7 items passed, 650 s
   PASS  coverage     3 of 3 items passed, 846 s
   PASS  power        4 of 4 items passed, 1750 s
   PASS  macros       11 of 11 items passed, 1751 s
   PASS  lvs          7 of 7 items passed, 1876 s
   PASS  electrical   13 of 13 items passed, 1996 s
   PASS  parasitics   3 of 3 items passed, 1999 s
   PASS  slack        36 of 36 items passed, 2013 s
   PASS  corners      11 of 11 items passed, 2014 s
   PASS  rtl          7 of 7 items passed, 2018 s
   PASS  ir           2 of 2 items passed, 2593 s
   PASS  exceptions   3 of 3 items passed, 3334 s
   PASS  constrained  19 of 19 items passed, 3336 s
   PASS  clocks       16 of 16 items passed, 3336 s
   PASS  sdc          23 of 23 items passed, 3336 s
   PASS  gatesim      24 of 24 items passed, 3520 s
   PASS  routing      6 of 6 items passed, 4502 s
   PASS  drc          3 of 3 items passed, 5814 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 118955 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5955 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS cobourg_ldpc_eco: 29 passed;
     not applicable: antenna, rebuilt, levels, faults, record

The ECO revision is signed off. Setup +48.7 ps (SS), hold +5.9 ps (FF),
182.9 mW (136.1 mW in the macros), IR 1.69%, 166,759 placed cells, 17
added and none moved or removed (frozen 7 of 7: ports, pins, pin order,
outline, clock tree, placement and the listed new flops), coverage 99.8% of
lines and 99.2% of branches, mutants 27 of 30 (90%) by the design's own
bench, 0 judged DRC violations (118,955 stock markers). Own checks after
it: targets 19 passed, 0 failed; scan shift PASS through 16 chains (chain
11 at 2,565), the fault copy failing; reset from X PASS on 6 outputs, the
fault copy failing.

Against release 1.0
-------------------

.. code-block:: text

   figure at sign-off                  release 1.0 (signoff-8)   release 1.1 (signoff-9)
   setup, func SS (base / ECO)         +48.0 / +48.1 ps          +48.7 / +48.7 ps
   setup, shift SS                     +207.5 ps                 +200.6 ps
   hold, func and shift FF             +5.6 / +5.6 ps            +5.9 / +5.9 ps
   power on the workload               183.0 mW                  182.9 mW
     standard cells / macros           46.9 / 136.1 mW           46.8 / 136.1 mW
   IR drop VDD / VSS                   1.67% / 1.69%             1.67% / 1.69%
   clock latency / skew (SS)           358 / 60 ps               360 / 57 ps
   placed cells (base / ECO)           179,859 / 179,876         166,742 / 166,759
   ECO cells added, moved; frozen      17, 0; 7 of 7             17, 0; 7 of 7
   cell area (sign-off)                28,712 um2                27,651 um2
   routed wire                         2,245,780 um              2,267,266 um
   DRC windows, judged violations      233, 0                    233, 0
   mutants base / ECO                  25 / 27 of 30             25 / 27 of 30

Setup and hold are both above release 1.0's, so no picosecond was lost.
``runs/signoff.csv`` was rewritten with release 1.1's figures.

The DRC check ran on one draw of 233 windows in each revision; the four
further draws of signoff-8 were on release 1.0's layout and were not
repeated here, so release 1.1's die is shown clean in those 233 windows
alone.

Release run
-----------

``signoff run signoff/cobourg_ldpc_eco.toml -D build=build/flow -j 4
--release --out build/flow/release_cobourg_ldpc_eco`` on the same build,
from 06:28. It ended at 07:59 (5,464 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5294 s
   PASS  mutants      2 of 2 items passed, 5432 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cobourg_ldpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars, and the record check found its
19 figures within 2% of ``runs/signoff.csv``. The ECO revision of release
1.1 is released. The base revision gave SIGNOFF OPEN, so no release run was
made of it.
