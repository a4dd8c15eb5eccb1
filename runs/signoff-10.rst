signoff-10 and signoff-11: the whole runs of the 1.15 GHz grade
================================================================

Both runs are ``make signoff-fast NUM_CORES=8 SIGNOFF_JOBS=4`` on a clean
clone of main beside the working checkout, so that the locked limits and
testbench were there and the lock check ran, with build/ on an empty
folder under /var/cache. The target rebuilds the 1.06 GHz base first, since
the grade's frozen check compares its outline and pins with the base's
routed DEF, then lays out the grade, runs the sign-off command on
``signoff/cobourg_ldpc_fast.toml`` with ``--record``, and ends with the
own checks of the grade and ``make fast-footprint``.

In both runs the base's ``6_final.def`` was route-14's byte for byte (MD5
1725037d...) and the grade's was trial fast6's of run fast-1 (MD5
d8e56046...), so the layout signed off here is the one that fast-1 closed.

signoff-10
----------

Commit ff82fcb, from 08:29 to 10:21. The layouts took 14 minutes, the
sign-off command 5,787 s (08:43 to 10:19), and the own checks the rest.
Beside it ran layout trials of the spare field and path and grant-loop
reports on signoff-9's build, each at four threads with a high OOM score.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  bench        16 of 16 items passed, 263 s
   PASS  crossings    8 of 8 items passed, 455 s
   PASS  equiv        6 of 6 items passed, 561 s
   PASS  frozen       4 of 4 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 652 s
   PASS  grid         7 of 7 items passed, 1220 s
   PASS  electrical   13 of 13 items passed, 1272 s
   PASS  parasitics   3 of 3 items passed, 1278 s
   PASS  slack        36 of 36 items passed, 1286 s
   PASS  corners      11 of 11 items passed, 1286 s
   PASS  power        4 of 4 items passed, 1541 s
   PASS  macros       11 of 11 items passed, 1852 s
   PASS  rtl          7 of 7 items passed, 1959 s
   PASS  exceptions   3 of 3 items passed, 2467 s
   PASS  constrained  19 of 19 items passed, 2469 s
   PASS  clocks       16 of 16 items passed, 2470 s
   PASS  sdc          23 of 23 items passed, 2470 s
   PASS  lvs          7 of 7 items passed, 2646 s
   PASS  ir           2 of 2 items passed, 2956 s
   PASS  gatesim      24 of 24 items passed, 3413 s
   PASS  routing      6 of 6 items passed, 4245 s
   PASS  drc          3 of 3 items passed, 5668 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 119863 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  mutants      1 of 2 items passed, 5787 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL cobourg_ldpc_fast (not signed off): 28 passed; failed: mutants;
     not applicable: antenna, rebuilt, levels, faults, record

The one failing check is the mutation bar, the base's: the grade has the
base's RTL and bench, the check drew the same 30 mutants, and the same five
(4, 6, 11, 12 and 29) survived, with 17 of 20 caught in control logic. The
verdict is FAIL and not OPEN because ``signoff/pending`` had a row for the
base's configuration only. The grade's row, ``cobourg_ldpc_fast:mutants:all``,
was added in bb36dac, and points to the base's row for the cause and the
three attempts. No other check failed, so nothing else was worked.

Own checks after it: ``make check-targets`` 19 passed, 0 failed (SLVT 8.8%,
utilization 50.6%); ``make scan-shift`` PASS through 16 chains, the fault
copy failing at chain 7; ``make netlist-reset`` PASS on 6 outputs, the fault
copy failing at ``m_dec_tlast``; ``make fast-footprint`` PASS on units,
outline, rows, 24 macros, pins and supply grid, the copy with a moved macro
failing.

signoff-11
----------

Commit bb36dac (the grade's pending row, comments on cell counts in the
configurations, and report scripts outside the layout), from 10:24 to
12:38. The layouts took 16 minutes and the sign-off command 6,806 s (10:40
to 12:33), slower than in signoff-10 because layout trials of the next
release ran beside it at four threads with a high OOM score. Every check
gave what it gave in signoff-10, and every figure of ``report.json`` is the
same but the RTL simulation's run time (16.3 s against 12.5 s):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 6806 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           [open: 25 of 30 caught (83.3%, at least 85; whole run signoff-10 of the 1.15 GHz grade), ...]
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_bg2_z192_iteration_cycles=1494 synth_cells=1.4498e+05 die_area_um2=1.1383e+05
     cell_area_um2=27683 wire_length_um=2.2788e+06 power_mw=198.4 period_ns=0.869
     setup_slack_ns=0.042969 hold_slack_ns=0.003792 timed_endpoints=1.6037e+05 exceptions=17
   SIGNOFF OPEN cobourg_ldpc_fast (not signed off): 28 passed; open: mutants;
     not applicable: antenna, rebuilt, levels, faults, record

The grade is not signed off, on the mutation bar alone, as the base
revision. The own checks gave the same results as in signoff-10 (targets 19
of 19, scan shift through 16 chains, reset from X on 6 outputs, footprint
equal, each fault copy failing). ``--record`` wrote the grade's 15 figures
to ``runs/signoff.csv``, which is committed from this run.

The 1.06 GHz ECO revision was also rebuilt at bb36dac (``make eco`` at four
threads on the base of signoff-10's clone): its ``6_final.def`` is release
1.1's byte for byte (MD5 b97cb8e8...), so both 1.06 GHz layouts rebuild
from release 1.2 as release 1.1 made them.

1.06 GHz against 1.15 GHz at sign-off
-------------------------------------

Both columns come from whole runs: release 1.1's base in signoff-9
(62fd4e5, route-14) and the grade in signoff-10 (ff82fcb, fast6), whose
figures signoff-11 repeats. Figures
marked "sign-off" are the sign-off command's. Group slacks are from ``make
path-report-signoff``, the flow's timer on the sign-off command's own
extracted wires, one corner a session. That report picks the port budgets'
reference register in its own session, so for the ports the sign-off
command's own slack is given.

.. code-block:: text

   figure                                      1.06 GHz (943 ps)     1.15 GHz (869 ps)
   setup SS, func, worst / total (sign-off)    +48.7 / 0 ps          +43.0 / 0 ps
   setup SS, shift, worst / total (sign-off)   +200.6 / 0 ps         +128.8 / 0 ps
   endpoints below zero, func and shift        0 of 80,255 / 82,178  0 of 80,255 / 82,178
   setup SS func by group
     grant loop                                +196.7                +213.5
     write-back                                +80.9                 +52.1
     SRAM reads                                +74.8                 +59.7
     ports (sign-off)                          +85.2 (desc_ready)    +60.8 (m_dec_tvalid)
     other register to register                +48.5                 +38.5
   setup SS shift by group, worst              +200.8 (ports)        +126.0 (ports)
   hold FF, func and shift (sign-off)          +5.9 ps               +3.8 ps
   cells placed, RVT / LVT / SLVT              166,742: 140,540 /    166,839: 130,864 /
     (flow final report, fill not counted)     14,574 / 11,628 (7.0%) 21,220 / 14,755 (8.8%)
   cells in synthesis (sign-off)               144,935               144,983
   standard-cell area, utilization (sign-off)  27,651 um2, 50.6%     27,683 um2, 50.6%
   global-route overflow after repair          196 tracks            275 tracks
   hold buffers                                1,948                 1,631
   clock latency, skew at SS (sign-off)        359.6 ps, 57.5 ps     370.5 ps, 66.5 ps
   port registers from the mean (sign-off)     16.7 ps               31.5 ps (at most 43.45)
   workload power (sign-off)                   182.9 mW              198.4 mW
     standard cells / macros                   46.8 / 136.1 mW       50.9 / 147.5 mW
     of which clock / leakage                  11.7 / 3.3 mW         12.6 / 3.4 mW
     workload time / energy                    63.0 us / 11,526 nJ   58.1 us / 11,527 nJ
   IR drop VDD / VSS (sign-off)                1.67% / 1.69%         1.67% / 1.89%
   grant loop SS, base / with the rule         +152.0 / +139.1 ps    +117.1 / +114.5 ps
   rule ends SS (count and flag D)             +158.5 ps             +129.0 ps
   grant loop FF hold, base / with the rule    +25.6 / +25.7 ps      +21.9 / +22.0 ps
   rule ends FF hold                           +30.2 ps              +2.9 ps
   BG2 iteration at Zc = 192 (bench)           1,494 x 943 ps        1,494 x 869 ps
                                               = 1.41 us             = 1.30 us

The grant loop and the rule's ends are ``make grant-loop`` on each run's
build, with the flow's extraction; the rule comes from ``make eco`` (the
base's) and ``make fast-eco`` (the grade's, 17 cells added, none moved), as
flow checks. The group report's grant loop ends at the macros' enable,
write and address pins only. ``make grant-loop`` also times the loop's ends
at the combiner's and load unit's registers, and those bind. The workload does
the same work in both grades (the same energy within 0.01%) in 8% less
time, so its power rises by the ratio of the periods, mostly in the
macros. The grade's extra threshold swaps (6,646 more LVT and 3,127 more
SLVT cells) add 0.05 mW of leakage.

The grade's rule ends hold by only +2.9 ps at FF, on the second bit of the
refusal count, and the final report of the grade's ECO layout misses hold
at FF by 5.3 ps on the scan hop from ``refusals[0]`` to ``refusals[1]``.
The ECO stage clocks each new flop from its nearest leaf, and the two count
flops landed on different leaves (``clknet_leaf_26`` and another), whose
arrivals differ by about 72 ps. The grade's ECO stage runs as a flow check
only and is not signed off, so this miss is listed and not fixed here. The
1.06 GHz ECO revision of signoff-9 met hold at +5.9 ps.

Worst setup paths of the grade at sign-off (``scripts/path_limits.py`` on
the sign-off command's ``timing/func/SS/setup.rpt``; stages are cells after
the launch flop, skew is capture less launch clock with the pessimism
removal):

.. code-block:: text

     slack stages   data   skew  largest stage                start -> end  (ps)
     +43.0     25  756.4  -22.0  62.1 SDFHx1_SL   u_combiner.e_left[12] -> u_combiner.ncb_left[13]
     +43.2     26  757.3  -21.0  62.1 SDFHx1_SL   u_combiner.e_left[12] -> u_combiner.filler_left[13]
     +47.0     24  747.2  -12.7  88.5 SDFHx1_L    u_desc_unit.tag_base[10][0] -> u_desc_unit.stage2_limit[7]
     +49.6     22  755.3  -15.5  60.4 OR5x1_SL    u_desc_unit.packet_read[1] -> u_desc_unit.djob[9]
     +50.1     18  747.3  -13.1  96.5 SDFHx1_L    u_decoder.u_sequencer.step4[1] -> u_decoder.u_sequencer.division[6]

All five are in the group of other register-to-register paths and are
limited by their cells: 18 to 26 stages of mostly SLVT logic at 20 to 40 ps
each. The worst path's nets carry 0.5 to 6 fF, so its wires add little. The clock takes 13
to 22 ps from each, as the capture register sits on a leaf that the tree
reaches earlier than the launch register's.

Not run: ``--release``, since neither run gave SIGNOFF PASS. The
default-activity power split by class and the views' comparison file by
file were not made.
