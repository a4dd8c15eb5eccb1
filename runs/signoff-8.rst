signoff-8: the whole run of release 1.0
=======================================

A clean clone of commit 4ca217a beside the working checkout, so that the
locked limits and the locked testbench were there and the lock check ran,
with build/ on an empty folder under /var/cache, ran ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=4`` from 20:22. ``signoff-build`` (synthesis, the
base layout, the ECO stage and both revisions' views) gave the DEF and the
tree database of route-13 byte for byte. The base's sign-off command with
``--record`` took 6,664 s, then the project's own checks ran, then the ECO
revision's sign-off command and its own checks. Layout trials of the next
release ran beside it (route-14, 8 threads for the layout, 4 for its
checks), and a CI run of a later commit at 2 and 3 threads.

Base revision
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  placement    4 of 4 items passed, 168 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  grid         7 of 7 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  coverage     3 of 3 items passed, 1250 s
   PASS  crossings    8 of 8 items passed, 1301 s
   PASS  lvs          7 of 7 items passed, 1636 s
   PASS  macros       11 of 11 items passed, 1668 s
   PASS  electrical   13 of 13 items passed, 2158 s
   PASS  parasitics   3 of 3 items passed, 2166 s
   PASS  slack        36 of 36 items passed, 2175 s
   PASS  corners      11 of 11 items passed, 2175 s
   PASS  power        4 of 4 items passed, 2381 s
   PASS  rtl          7 of 7 items passed, 2403 s
   PASS  ir           2 of 2 items passed, 3030 s
   PASS  gatesim      24 of 24 items passed, 3233 s
   PASS  exceptions   3 of 3 items passed, 3771 s
   PASS  constrained  19 of 19 items passed, 3772 s
   PASS  clocks       16 of 16 items passed, 3784 s
   PASS  sdc          23 of 23 items passed, 3784 s
   PASS  routing      6 of 6 items passed, 5121 s
   PASS  drc          3 of 3 items passed, 6519 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 120058 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 6664 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN cobourg_ldpc (not signed off): 27 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open check is the mutation bar, under its row in
``signoff/pending``: 25 of 30 caught, survivors 4, 6, 11, 12 and 29, the
same as in signoff-7 and mutants-6, with 17 of 20 in control logic. Every
figure of the report equals signoff-7's (same layout, same commands), the
bench's own run time aside; ``runs/signoff.csv`` was rewritten with the
same values.

.. code-block:: text

   setup_slack_ns=0.04798 hold_slack_ns=0.005617 power_mw=183 (macros 136.1)
   ir_drop_pct=1.694 die_area_um2=113833 die_aspect=1.591 cell_area_um2=28712
   placed_cells=179859 wire_length_um=2245780 drc_violations=0 drc_stock_markers=120058

Own checks after it: ``make check-targets`` 19 passed, 0 failed; ``make
scan-shift`` PASS through 16 chains, the fault copy failing at chain 7;
``make netlist-reset`` PASS on 6 outputs, the fault copy failing at
``m_dec_tlast``.

ECO revision
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 173 s
   PASS  placement    4 of 4 items passed, 232 s
   PASS  design       14 of 14 items passed, 233 s
   PASS  grid         7 of 7 items passed, 366 s
   PASS  frozen       7 of 7 items passed, 851 s
   PASS  equiv        6 of 6 items passed, 851 s
   PASS  bench        16 of 16 items passed, 1259 s
   PASS  coverage     3 of 3 items passed, 1430 s
   PASS  crossings    8 of 8 items passed, 1618 s
   PASS  macros       11 of 11 items passed, 1852 s
   PASS  electrical   13 of 13 items passed, 2115 s
   PASS  parasitics   3 of 3 items passed, 2128 s
   PASS  slack        36 of 36 items passed, 2143 s
   PASS  corners      11 of 11 items passed, 2144 s
   PASS  rtl          7 of 7 items passed, 2417 s
   PASS  power        4 of 4 items passed, 2643 s
   PASS  lvs          7 of 7 items passed, 2758 s
   PASS  ir           2 of 2 items passed, 3597 s
   PASS  exceptions   3 of 3 items passed, 4093 s
   PASS  constrained  19 of 19 items passed, 4094 s
   PASS  clocks       16 of 16 items passed, 4095 s
   PASS  sdc          23 of 23 items passed, 4095 s
   PASS  gatesim      24 of 24 items passed, 4219 s
   PASS  routing      6 of 6 items passed, 5241 s
   PASS  drc          3 of 3 items passed, 6772 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6918 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS cobourg_ldpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision is signed off. Against signoff-7 only the mutation check
changed: it ran (27 of 30, 90%; 17 of 20 in control logic, 85%) where the
``rmw_win`` bench fault had stopped it. Setup +48.1 ps (SS), hold +5.6 ps
(FF), 183.0 mW (136.1 mW in the macros), IR 1.69%, 179,876 placed cells,
coverage 99.8% of lines and 99.2% of branches, 0 judged DRC violations
(120,060 stock markers). Own checks after it: targets 19 passed, 0 failed;
scan shift PASS through 16 chains (chain 11 at 2,565), the fault copy
failing; reset from X PASS on 6 outputs, the fault copy failing. The whole
run ended at 00:24, 4 hours 2 minutes after its start.

DRC draws
---------

The drc check alone on the base's build, ``--only drc --seed N -j 4`` with
its own ``--out``, for seeds 2 to 5 (two side by side, beside the release
run). A first start of seeds 2 and 3 at 23:17, beside the ECO sign-off,
was ended by the kernel's out-of-memory killer after about 2 minutes
(exit 137); the seed runs had been given the highest OOM score so that the
sign-off would be spared, and it was. ``scripts/drc_windows.py`` then
counted the windows (``runs/excerpts/signoff-8-drc-windows.txt``):

.. code-block:: text

   signoff (seed of the whole run)  pass, 233 windows (233 new), judged 0, stock markers 120058
   drc_seed2                        pass, 233 windows (163 new), judged 0, stock markers 116901
   drc_seed3                        pass, 233 windows (109 new), judged 0, stock markers 121965
   drc_seed4                        pass, 233 windows (93 new),  judged 0, stock markers 118496
   drc_seed5                        pass, 233 windows (59 new),  judged 0, stock markers 119594
   distinct windows: 657 of 1161 (56.6%)

The deck did not run on the other 504 windows, so the die is not shown
clean there.

Release run
-----------

``signoff run signoff/cobourg_ldpc_eco.toml -D build=build/flow -j 4
--release --out build/flow/release_cobourg_ldpc_eco`` on the same build,
from 00:24. It ended at 02:16 (6,752 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6431 s
   PASS  mutants      2 of 2 items passed, 6704 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cobourg_ldpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars, and the record check found its
19 figures equal to those of ``runs/signoff.csv``. The base revision gave
SIGNOFF OPEN, so no release run was made of it.
