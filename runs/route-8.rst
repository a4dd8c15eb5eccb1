route-8: room for the ECO in the base
=====================================

RTL of commit edbaa2c with the flow of commit ea90734. The bank arbiter now
holds the load-priority flag as a flip-flop cell of the library, with next
state 0, and the grants read it through the win term. In route-6 synthesis
had folded the grant into the combiner (the grant equalled the request), so
the ECO rule needed 549 cells (run eco-1). With the flag in place the ECO
needs 15 (run eco-2).

We first wrote the flag as a register of the RTL. Synthesis kept the
register, since the register policy keeps every one, but it still took the
output as the constant 0 and folded it into the readers: the ECO's edit
list then had 1,485 changed endpoints and 4,972 new cells. As a cell of the
library the flag is opaque to synthesis, and the edit list has one changed
endpoint (the flag's data pin) and two new registers.

The trace match of the new RTL against the RTL of route-6 and against the
first passing RTL gives 66,822 equal cycles in both runs. This is the base
layout of the whole sign-off run signoff-4: the clean checkout's synthesis
netlist and routed DEF are byte-identical to those read here. Synthesis:
143,797 cells, 38,492 registers. The die follows the synthesized area at
46% starting utilization and is now 425.2 x 267.25 um (113,635 um2, 1.591).

Hold buffers by class
---------------------

``make hold-classes``:

.. list-table::
   :header-rows: 1

   * - class
     - route-6, after the tree
     - route-6, routed
     - route-8, after the tree
     - route-8, routed
   * - scan input (shift mode)
     - 7,112
     - 11,829
     - 7,957
     - 12,170
   * - register to register (functional mode)
     - 832
     - 1,563
     - 1,091
     - 1,854
   * - SRAM inputs (functional mode)
     - 727
     - 821
     - 593
     - 740
   * - register and scan input behind one buffer
     - 360
     - 533
     - 554
     - 786
   * - register and SRAM inputs behind one buffer
     - 529
     - 529
     - 351
     - 360
   * - other mixes
     - 0
     - 11
     - 0
     - 17
   * - total
     - 9,560
     - 15,286
     - 10,546
     - 15,927

The count moved by 4% with the new netlist. Its classes keep the shape of
route-6, and the worst hold slack of the buffered endpoints is 4.7 ps
(scan) after the tree and 6.9 ps after routing.

Paths by group
--------------

``make path-report`` and ``make congestion-report``; the listings are in
``runs/route-8-paths.txt``. Worst slack by group, in ps (hold: the worse
of the two modes):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - (a) grant loop to the 16 bank macros
     - +193.9
     - +112.1
     - +516.8
     - +24.7
   * - (b) write-back: shifter, lane stages 4 to 6, APP writes
     - +53.1
     - +19.7
     - +452.9
     - +5.6
   * - (c) SRAM reads
     - +59.3
     - +94.9
     - +325.9
     - +130.7
   * - (d) ports
     - +28.6
     - +30.1
     - +203.1
     - +5.4
   * - (e) other register to register
     - +23.2
     - +15.8
     - +412.1
     - +5.4

.. code-block:: text

   (a) func setup, slow  +193.9  u_combiner.g_bank[6].request -> g_bank[6].u_comb_ram.u_macro/addr_in[0]
                         stages: 145.5 request (SDFHx1_R); 78.1 INVx1_L; 72.4 INVx1_R
   (b) func setup, slow   +53.1  u_decoder.u_shifter.g_read[3].rotated_slice[56]
                                 -> u_decoder.g_lane[31].u_lane.v2c_magnitude[0]/D
                         stages: 107.5 rotated_slice[56] (SDFHx1_R); 71.9 FAx1_L; 66.0 AO222x2_R
   (c) func setup, slow   +59.3  g_bank[4].u_comb_ram.u_macro/rd_out[32]
                                 -> u_combiner.g_bank[4].entry0_data[32]/D
   (d) func setup, slow   +28.6  u_decode_control.out_mode[0] -> m_dec_tuser[13]
   (d) shift hold, fast    +5.4  scan_in[10] -> u_decoder.u_sequencer.table_shift[98]/SI
                         stages: 25.4 hold buffer; 16.7 hold buffer; 8.2 net scan_in[10]

The grant loop to the combiner's data registers, which the table's group
(a) leaves out, is the one that the ECO rule lengthens. ``make grant-loop``
(one session a corner) gives 92.7 ps at SS, from
``u_combiner.g_bank[6].request`` to ``g_bank[6].entry0_data[124]``, and
36.9 ps of hold at FF. Route-6 had 107.1 ps without the win term.

Congestion
----------

Global route, last congestion table: 28.8% of the tracks used, M6 the
fullest at 45.5%, 318 tracks over the adjusted capacity (M6 235, M4 54, M2
29), at most 5 on one gcell, near the top edge at x = 292 um. After the
timing repair 208 gcells are over, by 231 tracks. The router left no
marker.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-8
     - route-6
   * - setup WNS, slow / fast (flow)
     - +23.2 / +207.0 ps
     - +19.6 / +198.3 ps
   * - hold WNS, slow / fast (flow)
     - +15.8 / +5.4 ps
     - +14.7 / +5.9 ps
   * - hold buffers, after the tree / at global route / in all
     - 10,546 / 5,382 / 15,927
     - 9,560 / 5,726 / 15,286
   * - clock insertion, mean / latest
     - 374.1 / 422.7 ps
     - 380.8 / 439.3 ps
   * - grant loop slack at SS
     - 92.7 ps, win term included
     - 107.1 ps
   * - spine free area
     - 1,073 um2 (about 6,700 cells)
     - 1,005 um2
   * - logic cells, SLVT share
     - 179,400, 5.3%
     - 181,181, 7.2%
   * - die
     - 425.2 x 267.25 um, 113,635 um2
     - 425.574 x 267.484 um, 113,834 um2

The project's targets check first failed on this layout. Its scan-chain
walk stopped at a clock inverter (CKINVDCx20) that repair had put on chain
7, so ``scan:chains`` and ``scan:coverage`` failed. The walk now passes
clock inverters as it passes other inverters (commit ea90734), and the
check passes 19 of 19 on this layout.
