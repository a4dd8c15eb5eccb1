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

Running at this commit.
