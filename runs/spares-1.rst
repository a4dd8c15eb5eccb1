spares-1: the spare-cell field in the base layout
=================================================

The base revision laid out with its spare-cell field (Cobourg-LDPC
specification, Spare cells), from the synthesized netlist of release 1.1
at four threads, beside another sign-off run. The flow is that of commit
2a2ad04, and the trials before it are described below. The reference
without the field is route-14, which the release 1.1 flow rebuilds byte
for byte (rebuild-1). Slacks are the flow's, at SS 0.63 V 100 C for setup
and FF for hold.

The field as placed
-------------------

The placement step put 576 cells in 25 clusters after global placement.
After detailed placement no cell lies more than 2.8 um from its cluster's
centre. Centres in um, as placed, and each cluster's distance from the
point it aimed at:

.. code-block:: text

   cluster            centre           cells  gates  flops  ties   from target
   spare_grant_0      (124.6, 175.2)     39     32      2     5     2.0
   spare_grant_1      (142.0, 175.2)     39     32      2     5     2.3
   spare_grant_2      (161.5, 175.2)     39     32      2     5     2.0
   spare_grant_3      (178.8, 175.1)     39     32      2     5     2.3
   spare_combiner_0   ( 72.7, 239.8)     20     16      1     3     2.0
   spare_combiner_1   ( 96.6, 235.5)     20     16      1     3     1.5
   spare_combiner_2   (139.7, 194.4)     20     16      1     3     1.9
   spare_combiner_3   (193.3, 192.3)     20     16      1     3    11.4
   spare_combiner_4   (279.6, 205.6)     20     16      1     3    10.3
   spare_sequencer_0  ( 79.2, 140.4)     20     16      1     3     1.6
   spare_sequencer_1  (104.7, 116.7)     20     16      1     3     1.5
   spare_sequencer_2  (133.3, 112.3)     20     16      1     3     2.0
   spare_sequencer_3  (311.5, 151.3)     20     16      1     3     9.7
   spare_decoder_0    ( 61.7,  38.9)     20     16      1     3     9.2
   spare_decoder_1    (124.5,  41.1)     20     16      1     3     7.6
   spare_decoder_2    (211.0,  45.4)     20     16      1     3    26.3
   spare_descriptor_0 ( 51.0, 194.4)     20     16      1     3     1.8
   spare_descriptor_1 ( 92.2, 185.8)     20     16      1     3     1.8
   spare_output_0     (154.7,  58.3)     20     16      1     3     3.8
   spare_output_1     (148.4, 123.2)     20     16      1     3     2.9
   spare_load_0       (193.2, 233.5)     20     16      1     3     2.0
   spare_llr_0        ( 42.5, 229.1)     20     16      1     3     1.1
   spare_apb_0        ( 16.4, 205.2)     20     16      1     3     1.1
   spare_control_0    (113.2, 157.7)     20     16      1     3     6.9
   spare_stop_0       (105.0, 153.5)     20     16      1     3     1.3

The grant clusters lie in the spine, 10.4 um at most from a start register
of the grant loop. The targets of ``sequencer_3``, ``combiner_3`` and
``combiner_4`` fell on macros or their halos, and the three lane-band
clusters (``decoder_0`` to ``decoder_2``) moved to the nearest window with
free-clock sinks, ``decoder_2`` by 26.3 um. Every region of the plan
matched registers, so the grouping of the Size table was kept as it is.

Each repair step of the layout reports all 58 tie nets as too loaded for
a tie cell by its own measure, and leaves them, as they are dont_touch
(Tools, Spare cells). The worst tie net takes 39% of the 46.08 fF limit in pins
and 42% with its estimated wire.

The spare flip-flops and the clock tree
---------------------------------------

The first trial (commit 4c5a199) placed each cluster at the nearest window
with free area alone, and left the spare flip-flops on ``clk`` for the
tree builder. Its tree had 15 levels (route-14 13), and the repair after it
found 2,240 hold violations (896) and added 4,369 hold buffers (1,503),
3,070 of them on functional register inputs, mostly ``record_final`` in the
lanes. On those paths the launch and capture clock gates of one lane group
now hung on different branches from the root, so the clock reconvergence
credit fell from 12.5 to 3.4 ps:

.. code-block:: text

   u_decoder.g_lane[5].u_lane.min1[3] -> record_final[3], FF, routed
                                  route-14           first trial
   common clock path ends at      clkbuf_3_0_0_clk   clkbuf_0_clk
   clock reconvergence pessimism  -12.50 ps          -3.39 ps

Two spare flip-flops lay 14 and 23 um from the nearest register on the
free clock (``decoder_2`` and ``sequencer_3``). We first made a cluster
with flip-flops take a window with free-clock sinks (commit 704023d), which
gave 1,093 hold buffers, but the same rule asking for four sinks gave
3,274. A trial without spare flip-flops gave 1,444. The tree's shape moved
with the 29 extra sinks from one trial to the next, so the spare
flip-flops now come off the clock net for the tree and go back on the leaf
of their nearest free-clock register after it (commit 2a2ad04). The
placement stays the same byte for byte, and the tree is built for the
sinks of route-14.

.. code-block:: text

   trial                               tree levels  clock buffers  hold ends found  hold buffers tree / routed
   route-14 (no field)                      13          2,870            896              1,503 / 1,948
   flops on the tree, any window            15          3,278          2,240              4,369 / 5,500
   flops on the tree, two sinks             12          3,148            788              1,093 / 1,654
   flops on the tree, four sinks            14          2,595          1,741              3,274 / 3,797
   no spare flops                           13          2,864          1,091              1,444 / 2,197
   flops off for the tree (spares-1)        13          3,681            944              1,502 / 2,167

Trial against the base
----------------------

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - spares-1
     - route-14 (no field)
   * - cells after routing (SLVT)
     - 168,170 (8.1%)
     - 166,742 (7.0%)
   * - hold buffers, tree / routed
     - 1,502 / 2,167
     - 1,503 / 1,948
   * - setup WNS SS / hold WNS FF
     - +23.1 / +6.4 ps
     - +41.5 / +6.7 ps
   * - shift mode setup SS
     - +145.7 ps
     - +193.7 ps
   * - global-route overflow, before / after repair
     - 217 / 109 tracks
     - 292 / 196 tracks
   * - design area (with 28,090 um2 of macros)
     - 56,319 um2
     - 56,146 um2
   * - routed wire
     - 2,273,624 um
     - 2,267,265 um
   * - clock latency mean / latest (clk, SS)
     - 364.5 / 424.8 ps
     - 380.5 / 430.8 ps
   * - grant loop, setup SS / hold FF (``make grant-loop``)
     - +107.0 / +43.4 ps
     - +152.0 / +25.6 ps

Worst paths by group (``make path-report``, ps):

.. list-table::
   :header-rows: 1

   * - group
     - spares-1, setup SS / hold FF
     - route-14
   * - (a) grant loop
     - +232.1 / +35.4
     - +197.8 / +20.9
   * - (b) write-back
     - +46.5 / +7.5
     - +72.6 / +6.8
   * - (c) SRAM reads
     - +57.8 / +133.5
     - +72.3 / +140.3
   * - (d) ports
     - +85.6 / +7.6
     - +73.2 / +7.9
   * - (e) other register to register
     - +23.1 / +6.4
     - +41.5 / +6.7

Setup and hold are met in every scene, and detailed routing left no
router marker. Setup reads 18 ps under route-14's in the flow, on
``u_combiner.g_bank[4].entry0_data[8]``. Over the five trials with the
field it read +23.1 to +36.4 ps and the grant loop +101.9 to +119.4 ps, so
these figures move by tens of ps with small changes of the netlist. The
trials do not show how much of the loss the field itself causes. The
sign-off command, which read route-14 7 ps above the flow, has not timed
this layout.

Checks
------

.. code-block:: text

   make check-floorplan (placed)    24 passed, 0 failed; spares:count 25 clusters,
                                    58 tie low and 25 tie high cells
   make check-floorplan-selftest    spare_apb_0 and its 20 cells removed: fails on
                                    spares:count, as do the SLVT and pin copies on theirs
   make scan-order-selftest         PASS; the copy that stitches data inputs fails on
                                    38,476 changed drivers
   make check-targets (routed)      24 passed, 0 failed (utilization 50.8%, SLVT 8.1%,
                                    scan:coverage 38505 of 38505, spares as placed)
   make equiv                       equivalent, with registers not paired one to one and
                                    scan_en held at 0
   make scan-shift (routed)         scan shift PASS: 16 chains (clk chains 2,564 and 2,565);
                                    the fault copy fails
   make netlist-reset (routed)      reset from X PASS: 6 outputs; the fault copy fails

The routed DEF holds all 576 spare cells with their masters, tie nets and
open outputs, so they came through repair, the tree, hold repair, the port
buffers, the routed hold step and fill. The equivalence check accepts the
29 spare flip-flops, which the RTL does not have. It pairs no register one
to one, and with ``scan_en`` held at 0 their data input is a constant 0
and their output reaches only the next scan input.

With the field, the scan order's self-test first failed: the copy that
stitches data inputs hit the dont_touch tie net of a spare register's data
input before its driver check ran. That copy now passes the spare
registers by (commit 3479e0e).

ECO stage on this base
----------------------

``make eco`` on this base made the same edit as on route-14: 17 cells
added (2 flip-flops and 15 gates), none moved or removed, 41 nets routed
again. The two flip-flops took leaves 1.9 and 3.1 um away and joined chain
11. The spine had 1,048.2 um2 free before the edit and 1,046.1 after. The
ECO layout meets setup by +23.1 ps and hold by +6.4 ps in the flow, and
``make check-targets`` on its DEF passes 24 of 24, with the field intact.
The grant loop with the rule reads +73.7 ps at SS (route-14 +139.1; +107.0
on this base without the rule), from ``u_load_unit.pending[7]`` to
``u_load_unit.filler_distance[1]``, with +43.9 ps of hold at FF.

The edit's gates are OR2x2 (4), OA21x2 (3), AND2x2 (2), AND3x1, OA332x1,
INVx1, NOR2x1, AOI21x1 and AO21x1. Only INV, NOR2 and AOI21 are among the
grant cluster's cells. Built from those cells one gate at a time (an OR2
as NOR2 and INV, the OA332 as ten gates), the edit takes about 36 spare
gates, more than one grant cluster's 32 and well within the four. A
synthesis of the change onto the spare cells alone was not run.

Power
-----

From the kit's Liberty the field takes 59.87 um2 and leaks 15.1 uW at SS
and 2.2 uW at TT. The spare flip-flops run on the free clock, and by the
timer's default activity on the routed layout they take 57.8 uW of
internal power at TT (49.7 uW at SS), about 2 uW a flip-flop, with
4.6 uW of switching on their scan outputs. That is 0.13% of the standard
cells' 46.8 mW on the workload (signoff-9). The workload's power with the
field was not measured.

Not run
-------

- The sign-off command did not run on this layout, so its RTL comparison,
  crossings and timing checks have not judged the spare flip-flops.
- No metal-only ECO onto the spare cells exists yet. The ECO stage still
  places new cells from the patched netlist.
- The 1.15 GHz grade, which uses the same flow settings and therefore
  gets the same field, was not laid out.
- CI was not run on these commits.
