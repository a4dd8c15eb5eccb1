spares-2: the revised spare field, and where the setup went
===========================================================

The base revision laid out with the revised spare field (Cobourg-LDPC
specification, Spare cells), from the synthesized netlist of release 1.1
at four threads, beside another sign-off run. The layout kept is the flow
of commit bac9248, whose ``6_final.odb`` is the same byte for byte as that
of the first trial of the revised field. That trial ran before the last
lines of commit 4c72ded held the spare cells FIRM, so the figures in that
commit's message are the first trial's, and the trial of 4c72ded itself is
the FIRM one below. Later commits change no layout. The references are
route-14, which the release 1.1 flow rebuilds byte for byte, and the first
version's trial, spares-1. Slacks are the flow's, at SS 0.63 V 100 C for
setup and FF for hold.

The field as placed
-------------------

``flow/spares.tcl`` put 854 cells in 25 clusters once detailed placement
was done. The distance is that of the cluster's centre from the flag or
the nearest load grant (grant clusters) or from its group's centre
(regional clusters), on the routed layout. The leaf is the clock net of
both flip-flops of the cluster.

.. code-block:: text

   cluster              centre (um)      cells  distance  leaf of both flops
   spare_grant_0        ( 64.5, 221.0)     56     1.0     clknet_leaf_379_clk   (flag)
   spare_grant_1        (144.2, 171.3)     56     0.6     clknet_leaf_620_clk
   spare_grant_2        (185.5, 169.0)     56     0.7     clknet_leaf_740_clk
   spare_grant_3        (191.9, 160.5)     56     5.4     clknet_leaf_280_clk
   spare_combiner_0     ( 73.2, 240.3)     30     1.8     clknet_leaf_556_clk
   spare_combiner_1     ( 96.8, 235.7)     30     2.0     clknet_leaf_420_clk
   spare_combiner_2     (113.4, 195.3)     30    27.0     clknet_leaf_469_clk   (group in the bank array)
   spare_combiner_3     (181.3, 125.7)     30    72.6     clknet_leaf_236_clk   (group in the bank array)
   spare_combiner_4     (311.5, 205.8)     30    42.3     clknet_leaf_757_clk   (group in the bank array)
   spare_sequencer_0    ( 79.6, 140.9)     30     1.5     clknet_leaf_190_clk
   spare_sequencer_1    (105.6, 116.9)     30     1.4     clknet_leaf_222_clk
   spare_sequencer_2    (133.6, 112.9)     30     1.5     clknet_leaf_675_clk
   spare_sequencer_3    (311.7, 151.8)     30     9.8     clknet_leaf_750_clk
   spare_decoder_0      ( 88.6,  39.3)     30     5.5     clknet_leaf_151_clk
   spare_decoder_1      (103.6,  41.4)     30     3.0     clknet_leaf_151_clk
   spare_decoder_2      (144.6,  24.2)     30    14.4     clknet_leaf_107_clk
   spare_descriptor_0   ( 53.7, 194.8)     30     1.2     clknet_leaf_328_clk
   spare_descriptor_1   ( 92.6, 186.1)     30     1.8     clknet_leaf_478_clk
   spare_output_0       (155.2,  58.7)     30     3.6     clknet_leaf_247_clk
   spare_output_1       (148.9, 123.4)     30     2.9     clknet_leaf_664_clk
   spare_load_0         (113.7, 231.5)     30    81.9     clknet_leaf_415_clk   (group in the bank array)
   spare_llr_0          ( 42.9, 229.2)     30     1.0     clknet_leaf_521_clk
   spare_apb_0          ( 17.1, 210.0)     30     3.5     clknet_leaf_6_pclk
   spare_control_0      (113.7, 158.1)     30     6.9     clknet_leaf_178_clk
   spare_stop_0         (105.6, 151.6)     30     3.2     clknet_leaf_176_clk

The grant clusters found 8 request flops and 33 load grant cells, the flag
at (65.3, 221.5) um. Every register prefix of the plan matched registers
(the decoder's own region has 8, the rotation and move registers). The
groups of ``combiner_2`` to ``combiner_4`` and ``load_0`` lie in the bank
array, whose rows are all pin channel or spine, so these clusters stand at
its west, south and east edges. No tie net takes more than 8 inputs, and
the farthest input lies 4.7 um from its tie cell on the routed layout
(3.7 um as placed). The spare flip-flops were spliced into the clk chains
(2,565 or 2,566 long) and the pclk chain (43).

Where spares-1 lost its setup
-----------------------------

The first version placed the field after global placement. Global
placement itself was the same as route-14's to the last cell, and repair
before detailed placement differed in 544 places and 112 sizes. Detailed
placement and its improvement step then moved 144,955 of the 175,660 cells
that both layouts share, by 0.25 um on average, about as much far from a
cluster as near it:

.. code-block:: text

   cells by distance to a cluster    mean move    moved over 1 um
   under 5 um                         0.29 um        1.8%
   5 to 10 um                         0.28 um        1.8%
   10 to 20 um                        0.27 um        1.4%
   over 20 um                         0.25 um        1.4%

At placement, with ideal clocks, the 558 worst endpoints of both layouts
moved by +0.5 ps in the median and by -4.4 ps at worst, including those
with a cell within 5 um of a spare cluster. The field itself therefore
cost at most 4.4 ps where it stood. The tree was another matter: with the
sinks moved by fractions of a um, it came out with a latency of 359.8 to
382.1 ps and 156.3 mm of wire, against 375.9 to 397.4 ps and 150.0 mm in
route-14. The worst endpoint of spares-1 lost 69.7 ps through that. The
output of a combiner register feeds both its own adder loop and the write
data of its macro. On the new tree the register and the macro's clock
shared less of the tree, the reconvergence credit of the hold check
against the macro's 50 ps hold time fell from 22.2 to 8.3 ps, and hold
repair after the tree put three buffers on the register's output, in the
adder loop too:

.. code-block:: text

   u_combiner.g_bank[4].entry0_data[8]              route-14          spares-1
   FF hold QN -> g_bank[4].u_comb_ram wd_in
     register's clock (launch)                       220.8 ps          205.7 ps
     macro's clock (capture)                         188.3 ps          171.7 ps
     clock reconvergence pessimism                   -22.2 ps           -8.3 ps
     hold buffers on QN                              none              hold26925 to hold26927
     slack                                           +34.6 ps          +42.9 ps
   SS setup at its D                                 +92.8 ps (rd_out)  +23.1 ps (QN, +96 ps in the buffers)

In the revised flow the field goes in after detailed placement, with the
logic locked while the spare cells are legalized into the free sites
nearest their places. The logic then keeps route-14's placement to the
last cell (0 of 175,664 moved), the placed paths by group read the same
as route-14's to 0.1 ps, and the tree comes out with a latency of 375.0 to
396.2 ps and 149.8 mm of wire. Hold repair after it found 735 ends and
added 1,215 buffers (route-14 896 and 1,503).

The noise of repair
-------------------

That layout still read +26.6 ps of setup. Its worst endpoint,
``u_desc_unit.cjob[9]``, lost 46 ps against route-14, with every cell on
the path in route-14's place and the nearest spare cell 18 um away. From
the last cell that both worst paths share, the path is 30 ps slower,
17.5 ps of it in an OA332x1 that repair left RVT (LVT in route-14) and
12.5 ps in an XOR2 sized x2 instead of x1. Another 13 ps come before it,
on a start register and gates that route-14's repair had rebuilt, and 3 ps
in the capture clock. The ``bus_llr`` endpoints lost about 20 ps each the
same way, 6 um from ``spare_combiner_1`` but with their cells where
route-14 has them.

To see how much of that is the flow's own, we added one TIEHIx1 with no
connection after global placement, to route-14 and to the revised layout,
and changed nothing else. The placement and the tree stayed exactly as
they were, and only repair answered:

.. list-table::
   :header-rows: 1

   * - trial
     - tree latency (ps)
     - hold buffers, tree / routed
     - setup SS / hold FF (ps)
     - SLVT
   * - route-14
     - 375.9 - 397.4
     - 1,503 / 1,948
     - +41.5 / +6.7
     - 7.0%
   * - route-14 and one unconnected cell (either corner)
     - 375.9 - 397.4
     - 1,503 / 2,050
     - +36.7 / +6.8
     - 8.7%
   * - spares-1 (field after global placement)
     - 359.8 - 382.1
     - 1,502 / 2,167
     - +23.1 / +6.4
     - 8.1%
   * - revised field (bac9248, kept)
     - 375.0 - 396.2
     - 1,215 / 1,637
     - +26.6 / +6.7
     - 5.8%
   * - revised field and one unconnected cell
     - 375.0 - 396.2
     - 1,213 / 1,631
     - +14.0 / +6.1
     - 5.7%
   * - revised field, spare cells held FIRM (4c72ded)
     - 364.8 - 387.1
     - 3,935 / 4,250
     - +33.0 / +6.9
     - 5.4%
   * - revised field, spare gates held LOCKED (d7ea2ec)
     - 379.4 - 399.9
     - 1,119 / 1,670
     - +43.2 / +6.6
     - 6.5%

With route-14's cells the unconnected cell made repair after the tree
choose differently for 13,307 cells, and the same cell in the opposite
corner gave the same layout, so repair answers to the database's contents
and not to the cell's place. With the field it moved the setup by 12.6 ps:
repair after the tree ended at +11.7 ps on its estimates instead of
-7.7 ps, and repair after global routing at +12.5 ps instead of +17.6 ps.
Repair at this speed aims at zero slack (no margin after global routing at
1.06 GHz), so the slack left above zero is whatever the last repair
happened to leave, and over these layouts it spans +14.0 to +43.2 ps.

The revised layout is kept as first laid out. We chose it because it keeps
route-14's placement and tree, not for its slack. The 14.9 ps it reads
under route-14 are repair's choices on paths whose cells stand where
route-14 has them, and the trials above show choices of that size from a
cell with no connection. Holding the spare cells fixed is not a cure
either: it changes the tree. A margin for repair, as the 1.15 GHz grade
sets after global routing, would keep slack above zero, at the cost of
more LVT and SLVT cells, and was not tried here.

Trial against the base
----------------------

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - spares-2
     - spares-1
     - route-14 (no field)
   * - cells after routing (SLVT)
     - 167,023 (5.8%)
     - 168,170 (8.1%)
     - 166,742 (7.0%)
   * - hold buffers, tree / routed
     - 1,215 / 1,637
     - 1,502 / 2,167
     - 1,503 / 1,948
   * - setup WNS SS / hold WNS FF
     - +26.6 / +6.7 ps
     - +23.1 / +6.4 ps
     - +41.5 / +6.7 ps
   * - shift mode setup SS
     - +197.4 ps
     - +145.7 ps
     - +193.7 ps
   * - global-route overflow, before / after repair
     - 225 / 204 tracks
     - 217 / 109 tracks
     - 292 / 196 tracks
   * - design area (with 28,090 um2 of macros)
     - 56,182 um2
     - 56,319 um2
     - 56,146 um2
   * - routed wire
     - 2,263,188 um
     - 2,273,624 um
     - 2,267,265 um
   * - clock latency mean / latest (clk, SS)
     - 378.8 / 428.3 ps
     - 364.5 / 424.8 ps
     - 380.5 / 430.8 ps
   * - grant loop, setup SS / hold FF (``make grant-loop``)
     - +118.9 / +18.5 ps
     - +107.0 / +43.4 ps
     - +152.0 / +25.6 ps

Worst paths by group (``make path-report``, ps):

.. list-table::
   :header-rows: 1

   * - group
     - spares-2, setup SS / hold FF
     - spares-1
     - route-14
   * - (a) grant loop
     - +158.9 / +16.9
     - +232.1 / +35.4
     - +197.8 / +20.9
   * - (b) write-back
     - +48.0 / +8.1
     - +46.5 / +7.5
     - +72.6 / +6.8
   * - (c) SRAM reads
     - +53.6 / +142.9
     - +57.8 / +133.5
     - +72.3 / +140.3
   * - (d) ports
     - +70.2 / +6.1
     - +85.6 / +7.6
     - +73.2 / +7.9
   * - (e) other register to register
     - +26.6 / +6.7
     - +23.1 / +6.4
     - +41.5 / +6.7

As placed (``make path-report-place``) the five groups read as in
route-14 to the tenth of a ps. After the tree (``make path-report-cts``)
they read +173.5, +11.8, +55.9, +3.3 and +2.9 ps, against +166.8, +3.6,
+94.1, +6.2 and +3.7 ps on route-14's tree database, so the groups part
at the repair after the tree. The grant loop's worst setup path runs from
the load-priority flag to ``u_combiner.g_bank[4].entry0_data[6]``. The
rule ends report finds the flag's data input and no path to it, since
the base ties it.

In the base at SS the last of the 33 grant cells settles 856 ps after the
clock edge at the port, and the flag's data input needs its value by
1,206 ps (flag clock 315.5 ps, setup 22.8 ps, uncertainty 30 ps). The rule
has 350 ps for its gates and wires at 943 ps, and about 276 ps at 869 ps.

Checks
------

.. code-block:: text

   make check-floorplan (placed)     24 passed, 0 failed; spares:ties 170 nets, at most 8 inputs,
                                     farthest 3.7 um; spares:places grant at most 5.7 um, regional
                                     14.4 um (82.0 um for groups in the bank array)
   make check-targets (routed)       24 passed, 0 failed (utilization 50.6%, SLVT 5.8%,
                                     scan:coverage 38526 of 38526, farthest tie input 4.7 um)
   make check-floorplan-selftest     the six fault copies fail, each on its own item:
   make check-targets-selftest         slvt_share, pins:sides, spares:count (spare_apb_0 missing),
                                       spares:ties (spare_apb_0_low0 takes 16 inputs),
                                       spares:places (spare_apb_0 in the spine, 189.6 um away),
                                       spares:registers (spare_apb_0_0/CLK not on the free pclk tree;
                                       on the routed copy also the pair on different leaves)
   make scan-order-selftest          PASS; the data-input copy fails on 38,476 changed drivers
   make equiv                        EQUIVALENT (exit 0), registers not paired one to one,
                                     scan_en held at 0
   make scan-shift (routed)          PASS: 16 chains (clk 2,565 and 2,566, pclk 43); the fault copy
                                     fails on chain 7
   make netlist-reset (routed)       PASS: 6 outputs; the fault copy fails on m_dec_tlast

The first version's placed DEF fails the revised check on the mix, the
tie rule, the APB flop's clock, three clusters in pin channels and a grant
cluster 76 um from the flag. Hold
repair after the tree buffered the scan input of one spare flip-flop from
the driver's side, and its pins are as the chain order left them.

Cost
----

``make spare-cost`` gives 82.45 um2, 19.18 uW of leakage at SS and
2.78 uW at TT (2.43 uW with the inputs low), and 1.62 to 1.92 uW of clock
power for a flip-flop on ``clk`` at TT. The timer on the routed layout, at
TT with its default activity, gives the 854 cells 99.7 uW: 92.5 uW
internal and 4.8 uW switching in the 50 flip-flops, and 2.45 uW of leakage.
A grant flip-flop takes 2.43 uW, a regional one on ``clk`` 1.94 uW and the
two on ``pclk`` 0.3 uW each. The Liberty figure leaves out the data-side
internal power that the default activity adds through the scan input.

Not run
-------

- The sign-off command did not run on this layout, so the sign-off timing
  of the field, its crossings and its RTL comparison are not known.
- ``make gds`` was not run. The ECO work takes ``6_final.odb`` and
  ``6_final.def``.
- The 1.15 GHz grade was not laid out with the revised field, so its rule
  budget of about 276 ps is scaled from this layout.
- CI was not run on these commits. ``make check-floorplan-selftest`` now
  also needs the fakeram LEF files for the spine copy.
