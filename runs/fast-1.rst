fast-1: the 1.15 GHz grade, from the first layout to closure in the flow
=========================================================================

The base revision laid out at 869 ps (``CORE_PERIOD=869``) with the outline,
macro placement, pins and supply grid of the 1.06 GHz base, each trial in a
build folder of its own at four threads, beside the whole run signoff-9.
Slacks are the flow's (``make path-report``, extracted wires, one corner a
session), worst path of each group at SS 0.63 V 100 C; hold at FF.

Synthesis for 869 ps gave 145,007 cells (144,959 for 943 ps), and its own
estimate missed the clock by 140 ps before buffering. After placement with
ideal clocks (``make path-report-place``) the groups read, at 943 and at
869 ps: other register to register -82.1 and -100.0 ps, ports -56.3 and
-114.4, SRAM reads +14.8 and -4.5, write-back +19.6 and +18.3, grant loop
+241.7 and +146.7. The placement estimate is this pessimistic at 943 ps
too, so we judged the grade at the tree, at global routing and routed.

Trials
------

.. code-block:: text

   trial  settings of the grade                    GRT overflow  setup SS by group (ps)                 hold FF
                                                    after repair  grant  wb    SRAM  ports  reg-reg
   route-14 (943 ps, release 1.1)                       196       +197.8 +72.6 +72.3 +73.2  +41.5    +6.7
   fast2  outline fixed, else the 943 settings          ~260      +183.8 +38.8 +71.7 -24.4   +9.9    +6.4
   fast3  + scan flops sized, margin 20 at every repair 2,999     +166.1 +61.9 +77.5 +39.4  +42.1    +6.3
   fast4  margin 20 at every repair, scan flops fixed   1,670     (global route only, not routed)
   fast5  scan flops sized, no margin                     285     (global route only, not routed)
   fast6  scan flops sized, margin 25 after GRT alone     275     +205.9 +44.3 +56.3 +26.6  +33.1    +6.1

fast1 was the first synthesis and placement, on an outline from the
utilization, and served only for the placement paths above.

- fast2 missed at one path, ``u_output_unit.column_bits_left[4]`` to
  ``m_dec_tvalid`` (-24.4 ps; the next port path +1.3 ps). Its launch flop
  is ``SDFHx1`` in RVT (94 ps from clock to output), clocked 24 ps after
  the mean arrival, and the scan flops were barred from repair with the
  other scan cells. The repair after global routing left it at +2.9 ps by
  its estimate, 27 ps better than the routed wires.
- fast3 let repair size and swap the scan flops and set a setup margin of
  20 ps. Setup closed with room, but global routing overflowed on M6
  (2,999 tracks after repair, against 196 in route-14), mostly
  horizontally in the middle of the die.
- fast4 (the margin alone) overflowed as well (1,670), and fast5 (the flop
  sizing alone) did not (285): the margin at the repair after the tree,
  whose detailed placement moves many cells, made the congestion.
- fast6 keeps the flop sizing and puts the margin, 25 ps, on the repair
  after global routing alone (``GRT_SETUP_SLACK_MARGIN`` in
  ``flow/global_route_pre.tcl``). Its repair ended at +24.7 ps against the
  margin's zero, and the routed layout meets setup by +26.6 ps.

fast6's worst path is again ``m_dec_tvalid``, from a flop now sized up.
Cells 166,839 (route-14 166,742), SLVT 14,755 (8.8%, at most 28%), hold
buffers 1,631 (1,948), design area 56,178 um2 (56,146), 51% utilization,
2,694,235 um of global-route wire. ``make check-targets`` passes 19 of 19
and ``make fast-footprint`` passes all six parts (outline, rows, 24
macros, pins, supply grid, units); the check fails on a copy with one
macro moved by one site.

Sign-off timing alone
---------------------

The sign-off command's timing checks alone (``signoff run
signoff/cobourg_ldpc_fast.toml --only slack,clocks,electrical -j 2``, own
``--out``) ran on fast3 and on fast6, beside signoff-9, and passed all
three checks on both (SIGNOFF PARTIAL, nothing failed):

.. code-block:: text

   figure at sign-off            fast3          fast6          route-14 in signoff-9 (943 ps)
   setup func SS                 +46.3 ps       +43.0 ps       +48.7 ps
   setup shift SS               +167.5 ps      +128.8 ps      +200.6 ps
   hold func and shift FF         +5.6 ps        +3.8 ps        +5.9 ps
   clock latency (SS)            365.5 ps       370.5 ps       359.6 ps
   clock skew                     53.1 ps        66.5 ps        57.5 ps
   port registers from the mean   33.7 ps        31.5 ps        16.7 ps   (at most 43.45 at 869 ps)
   clock pin slew (TT)            58.8 ps        35.8 ps        (at most 60)

fast6's worst setup path is ``u_combiner.e_left[12]`` to
``ncb_left[13]``, and its worst hold a scan hop from lane 61 to lane 1 at
FF, 2.3 ps below the flow's own figure. fast3's clock pin slew came within
1.2 ps of its limit. These runs cover timing alone; the grade's whole
sign-off run has not been made, so nothing of the grade is signed off.

ECO stage as a flow check
-------------------------

``make eco-rtl eco grant-loop`` on fast6 (``CORE_PERIOD=869``, the grade's
own ECO folders): the edit list added 17 cells (2 registers), moved none
and removed none (17 of 300), and the new flops were clocked from the
nearest leaf. The grant loop at SS and 869 ps: +117.1 ps in the base and
+114.5 ps with the rule; hold at FF +21.9 and +22.0 ps (route-14 at
943 ps: +152.0 and +139.1 ps). The grade's ECO revision is not signed off.

Power and IR drop alone
-----------------------

The sign-off command's power and IR checks alone (``--only power,ir -j 2``,
own ``--out``) on fast6, beside the release run of release 1.1, passed
both (SIGNOFF PARTIAL, nothing failed). The workload runs ``clk`` at
0.869 ns, the macros are counted at the grade's 3.26 and 2.17 mW.

.. code-block:: text

   figure (TT)                  route-14, 943 ps (power-1)   fast6, 869 ps
   total                        182.9 mW                     198.4 mW
   macros                       136.1 mW                     147.5 mW
   standard cells               46.8 mW                      50.9 mW
     clock tree                 11.68                        12.62
     registers                  21.63                        23.91
     other logic, buffers       13.45                        14.33
   IR drop VDD / VSS            1.67% / 1.69%                1.67% / 1.89% (at most 2%)

By ``scripts/power_classes.py`` the standard cells take 4.1 mW more, 8.7%,
which is the clock's 8.5% and 0.05 mW of leakage from the added LVT and
SLVT cells. The VSS drop, worst at APP macro 5, leaves the parent 0.11% of
the supply on that rail.
