route-14: scan chains ordered by clock leaf
===========================================

The flow of commit 9e74bb1 in a second working checkout, from synthesis at
8 threads, beside the base sign-off of release 1.0's whole run; the ECO
stage and the project's own checks followed at 4 threads. It differs from
route-13 in three things, each from a measured cause (scan-hops-1):

- ``flow/scan_order.tcl`` orders the chains again once the tree is built,
  before repair: the clk registers sorted by the height of their leaf, cut
  into the 15 bands at the chains' present lengths, each band's leaves run
  east along its lower half and back west along its upper half, and through
  a leaf the chain goes on to the nearest register left. The 16 chains keep
  their ports, lengths (2,562 or 2,563, and 41 on pclk) and clocks.
- Hold repair buffers the ends under its margin alone
  (``HOLD_REPAIR_ARGS``, see ``tools/README.rst``). The margins are those
  of release 1.0.
- The routed hold step buffers endpoints under 6 ps (5 before).

Judged at the tree and at global route first
--------------------------------------------

Three trials ran to global route before any detailed route, each on the
same synthesis and placement (the databases of a trial at 4 and at 8
threads were the same):

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers, tree
     - hold buffers added after global route
     - scan class after global route
     - global-route wire
   * - route-13 (release 1.0)
     - 9,948
     - 5,168
     - 11,833
     - 2,659,552 um
   * - order, x-sorted inside a leaf
     - 2,157
     - 4,017
     - 615
     - 2,788,785 um
   * - order, nearest register inside a leaf
     - 2,564
     - 4,000
     - 977
     - 2,687,298 um
   * - the same, ends under the margin alone
     - 1,504
     - 479
     - about 400
     - 2,686,516 um

Sorting a leaf's registers by x alone zigzagged across each leaf and cost
129 mm of wire; the nearest-register path cost 28 mm. In both, the repair
after global routing still added about 4,000 buffers, now on functional
ends (reg class 854 -> 3,836): its table shows the worst end above the
8 ps margin by the ninth pass and then 3,164 more buffers through the
twentieth, so these padded ends that already met the margin. In route-13
the same repair spent its passes on the scan hops. Repairing the ends under
the margin alone removed them.

A fault found and fixed on the way
----------------------------------

The third trial's ECO stage refused to make its edit list: 18 endpoints of
the routed base netlist differed from synthesis. The scan order script
had joined chain 8's new last register at the input of a buffer that the
old last register shared with a functional load, so that
``g_row[2].east_record[95]/D`` and 17 other inputs took another
register's value. The script now joins the chain where the path serves
its scan_out port alone, checks that each joint's buffer drives nothing
else, and checks that every input pin other than the scan inputs keeps its
driver (497,145 pins in this run, 0 changed). ``make
scan-order-selftest`` runs the script on the placed database and two
fault copies: the old joint search fails the joint check, and a copy that
stitches the data inputs fails the driver check (38,476 pins). The driver
check alone would not have caught the first fault, since the joint's own
input is the one pin allowed to change.

The routed layout
-----------------

The step after detailed routing buffered six scan inputs under 6 ps (one at
-2.8 ps). The final report:

.. code-block:: text

   scene         setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   slow               41.5          0.0        0       23.1          0.0        0
   fast              218.6          0.0        0        6.7          0.0        0
   shift_slow        193.7          0.0        0       23.1          0.0        0
   shift_fast        545.0          0.0        0        6.7          0.0        0

   clk: 38469 register clock pins, late latency mean 380.5 ps, latest 430.8 ps, earliest early 186.0 ps
   hold buffers: 1948
   cells: 166742, RVT 140540, LVT 14574, SLVT 11628 (7.0%)

Hold buffers by class (``make hold-classes``):

.. code-block:: text

   class          route-13 tree  route-13 routed  route-14 tree  route-14 routed
   reg                      854            1,621            389              603
   reg+scan                 242              422              4                4
   reg+sram                 587              593            501              581
   scan                   7,704           11,835            288              397
   scan+sram                  0                1              0                0
   sram                     561              639            321              363
   port_out                   0                6              0                0
   total                  9,948           15,117          1,503            1,948

Scan hops (``make scan-hops``, routed, extracted):

.. code-block:: text

   kind                       hops  buffered   buffers    short
   one leaf                  36307         0         0        0
   two leaves                 2153       295       377        5
   from scan_in                 16         9        24        0

Each clk chain now passes through 114 to 177 leaves and steps between them
only at their borders (113 to 176 times). What stays in the scan class is
on those 2,153 steps (377 buffers) and on the 16 ``scan_in`` hops (24); on
the tree, with the buffers taken out, 205 steps were short of the margin.

Worst paths by group (``make path-report``, ps), route-14 against route-13:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
   * - (a) grant loop
     - +197.8 (+220.3)
     - +20.9 (+26.3)
   * - (b) write-back
     - +72.6 (+54.6)
     - +6.8 (+8.3)
   * - (c) SRAM reads
     - +72.3 (+46.6)
     - +140.3 (+141.0)
   * - (d) ports
     - +73.2 (+81.1)
     - +7.9 (+7.9)
   * - (e) other register to register
     - +41.5 (+42.3)
     - +6.7 (+5.7)

The ECO stage on this base added 17 cells and moved none; its two flops
took the nearest leaf (``clknet_leaf_627_clk``) and joined chain 11 behind
``u_decode_control.state[0]`` on that same leaf, so the chain gained no step
between leaves (2,565 registers).

Own checks, 4 threads, after the layout (each ``rc=0``):

.. code-block:: text

   base  make check-targets   19 passed, 0 failed (utilization 50.6%, SLVT 7.0%,
                              scan:chains 16, scan:coverage 38476 of 38476)
   base  make scan-shift      scan shift PASS: 16 chains; the fault copy fails
   base  make netlist-reset   reset from X PASS: 6 outputs; the fault copy fails
   ECO   make check-targets   19 passed, 0 failed
   ECO   make scan-shift      scan shift PASS: 16 chains (chain 11 at 2,565); the fault copy fails
   ECO   make netlist-reset   reset from X PASS: 6 outputs; the fault copy fails
   grant loop at SS, base     +152.0 ps (route-13: +121.7)
   grant loop at SS, ECO      +139.1 ps (route-13: +117.4)
   grant loop at FF hold      +25.6 ps base, +25.7 ps ECO

The check-targets step rebuilt the layout from synthesis at 4 threads (a
tool-layer file it depends on had been copied in by date); the final report
gave the same 1,948 hold buffers, 166,742 cells and slacks.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - route-14
     - route-13 (release 1.0)
   * - hold buffers (scan class)
     - 1,948 (397)
     - 15,117 (11,835)
   * - cells after routing (SLVT)
     - 166,742 (7.0%)
     - 179,859 (5.6%)
   * - design area, with 28,090 um2 of macros
     - 56,146 um2 (51%)
     - 57,206 um2 (52%)
   * - standard-cell area
     - 28,056 um2
     - 29,116 um2
   * - global-route overflow after repair
     - 196 tracks
     - 123 tracks
   * - routed wire
     - 2,267,265 um
     - 2,245,779 um
   * - setup WNS SS / hold WNS FF (final report)
     - +41.5 / +6.7 ps
     - +42.3 / +5.7 ps
   * - clock latency mean / latest (clk, SS)
     - 380.5 / 430.8 ps
     - 380 / 429 ps
   * - power, final report, default activity (slow corner): standard cells / macros
     - 257.0 / 72.1 mW
     - 248.4 / 72.1 mW

The final report's power takes one default activity on every net, not the
workload's. By it the standard cells take 8.6 mW more, although 13,117
cells fewer: combinational switching +5.4 mW, sequential +0.7 mW and
combinational leakage +0.08 mW, with 1,603 more SLVT cells (11,628 against
10,025). The scan wires that now run from each register straight to the
next one's scan input carry that default activity, where the hold buffers
of route-13 split them; whether the workload, where the scan inputs do not
switch, sees the same has not been measured. Counted by master in the two
DEFs, the changes beside the 13,088 fewer RVT buffers are threshold swaps
of setup repair (about 1,050 ``AO32`` cells from RVT to LVT, 541 more SLVT
full adders) and the fill of the freed rows (2,351 more SLVT decap cells),
whose share of the estimate was not split out. The workload's power,
standard cells and macros apart, comes from the sign-off command's power
check, which has not run on this layout. Its setup, hold, power and IR
figures at sign-off stay open until a whole run of it.

Reproducibility: the scripts' shared walk steps were moved into
``flow/netlist_walk.tcl`` after this run (commits 0b3c1d2 and 02443d0). The
layout rebuilt at 4 threads, from the tree and again from placement, gave
the same base and ECO ``6_final.def`` byte for byte (MD5 1725037d... and
b97cb8e8...), and ``make hold-classes`` and ``make scan-hops`` gave the
same reports on route-13.

At sign-off
-----------

The whole run signoff-9 (commit 62fd4e5, the same layout byte for byte)
and the power check alone (power-1) give the sign-off column of the table
above:

.. code-block:: text

   figure at sign-off                     route-14 (signoff-9)    route-13 (signoff-8)
   setup func SS, base / ECO              +48.7 / +48.7 ps        +48.0 / +48.1 ps
   setup shift SS                         +200.6 ps               +207.5 ps
   hold func and shift FF, base / ECO     +5.9 / +5.9 ps          +5.6 / +5.6 ps
   power on the workload                  182.9 mW                183.0 mW
     standard cells / macros              46.8 / 136.1 mW         46.9 / 136.1 mW
   IR drop VDD / VSS                      1.67% / 1.69%           1.67% / 1.69%
   ECO frozen check, cells added / moved  7 of 7, 17 / 0          7 of 7, 17 / 0
   verdict, base / ECO                    OPEN (mutants) / PASS   OPEN (mutants) / PASS

On the workload the standard cells take 0.1 mW less than route-13's, not
8.6 mW more: the default-activity figure above does not carry over (run
power-1 splits the workload's figure by class).
