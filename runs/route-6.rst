route-6: packed combiner arrays, scan inputs repaired in the shift mode
=======================================================================

Commit 31f7d37: the RTL with the combiner's packed register arrays (commit
4fe0b7d) and the flow of route-5 with one change: for repair, the scan
inputs' hold is left to the shift mode. The timer also checks SI in the
functional mode, where ``scan_en`` is 0 and SI is not read, on the same
path as in the shift mode; there it took the functional margin of 15 ps
rather than the scan margin of 8 ps (``flow/hold_margins.tcl``). Sign-off
still times SI in both modes.

This is the layout of the whole sign-off run signoff-3, which rebuilt it
from a clean checkout with ``make signoff``: its DEF is byte-identical to a
trial run of the same commit at the same thread count, whose reports are
read here. Synthesis: 144,808 cells, 38,491 registers. Netlist to GDS in
10 minutes 27 seconds at 8 threads.

Hold buffers by class
---------------------

``make hold-classes``, by the class of the endpoint at the end of each
buffer chain:

.. list-table::
   :header-rows: 1

   * - class
     - route-4, after the tree
     - route-4, routed
     - route-6, after the tree
     - route-6, routed
   * - scan input (shift mode)
     - 21,614
     - 27,286
     - 7,112
     - 11,829
   * - register to register (functional mode)
     - 190
     - 1,491
     - 832
     - 1,563
   * - SRAM inputs (functional mode)
     - 505
     - 589
     - 727
     - 821
   * - register and scan input behind one buffer
     - 1,625
     - 1,742
     - 360
     - 533
   * - register and SRAM inputs behind one buffer
     - 183
     - 363
     - 529
     - 529
   * - other mixes
     - 31
     - 49
     - 0
     - 11
   * - total
     - 24,148
     - 31,520
     - 9,560
     - 15,286

Hold buffers fell from 31,520 to 15,286, from 16.0% to 8.4% of the logic
cells (196,635 on route-4, 181,181 here). The scan class is still the largest: 4,717 of its buffers go in at
global route, where the global routes of the clock and data wires move the
hold slack of scan hops that met 8 ps on placement estimates. The worst
hold paths of the routed layout are unbuffered scan hops of 40 ps
clock-to-output and under 1 ps of wire (below).

Paths by group
--------------

``make path-report`` and ``make congestion-report`` read the routed
database, SPEF and global-route reports; the listings are in
``runs/route-6-paths.txt``. Worst slack by group, in ps (hold: the worse
of the two modes):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - (a) grant loop to the 16 bank macros
     - +197.4
     - +139.9
     - +530.9
     - +35.8
   * - (b) write-back: shifter, lane stages 4 to 6, APP writes
     - +60.5
     - +14.7
     - +441.5
     - +6.8
   * - (c) SRAM reads
     - +90.4
     - +79.0
     - +264.9
     - +129.2
   * - (d) ports
     - +35.3
     - +13.0
     - +209.8
     - +9.4
   * - (e) other register to register
     - +19.6
     - +21.6
     - +406.8
     - +5.9

.. code-block:: text

   (a) func setup, slow  +197.4  u_combiner.g_bank[6].request -> g_bank[6].u_app_ram.u_macro/ce_in
                         stages: 105.6 request (SDFHx1_R); 90.0 OA211x2_R; 81.6 INVx1_R
   (b) func setup, slow   +60.5  u_decoder.u_sequencer.stage2_rotation[42]
                                 -> u_decoder.u_shifter.g_read[0].rotated_slice[60]/D
                         stages: 170.9 stage2_rotation[42] (SDFHx3_R); 89.1 AO32x1_R; 76.1 AO32x1_R
   (c) func setup, slow   +90.4  g_bank[4].u_comb_ram.u_macro/rd_out[104]
                                 -> u_combiner.g_bank[4].entry0_data[107]/D
                         stages: 239.8 fakeram_256x128; 49.4 OA21x2_L; 45.2 FAx1_L
   (e) func setup, slow   +19.6  worst of the design
   (e) shift hold, fast    +5.9  u_decoder.u_sequencer.stage1[29] -> u_decoder.g_lane[41].u_lane.record_final[7]/SI
                         stages: 40.6 stage1[29] (SDFHx1_R); 0.2 net
   (d) shift hold, fast    +9.4  scan_in[15] -> u_apb_regs.state[0]/SI
                         stages: 17.4 hold buffer; 16.5 hold buffer; 0.9 net scan_in[15]

The grant loop's worst path in the flow's ECO reserve report ends at a
combiner data register that loads on the grant, not at a macro pin:
107.1 ps at SS, to ``u_combiner.g_bank[7].entry0_data[85]``.

Congestion
----------

Global route, last congestion table: 28.9% of the tracks used, M6 the
fullest at 45.9%, 146 tracks over the adjusted capacity (M6 96, M4 37, M2
13). After the timing repair 117 gcells are over, by 121 tracks, at most 2
on any gcell. The router left no marker.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-5
   * - setup WNS, slow / fast (flow)
     - +19.6 / +198.3 ps
     - +30.5 / +202.3 ps
   * - hold WNS, slow / fast (flow)
     - +14.7 / +5.9 ps
     - +31.6 / +12.3 ps
   * - hold buffers, after the tree / at global route / in all
     - 9,560 / 5,726 / 15,286
     - 18,374 / 7,181 / 25,555
   * - clock insertion, mean / latest
     - 380.8 / 439.3 ps
     - 375.3 / 408.2 ps
   * - grant loop slack at SS (ECO reserve report)
     - 107.1 ps
     - 139.3 ps
   * - spine free area
     - 1,005 um2 (about 6,300 cells)
     - 1,137 um2
   * - logic cells, SLVT share
     - 181,181, 7.2%
     - 190,708, 6.2%
   * - utilization of the core
     - 52%
     - 52%
