route-3: the frozen RTL to GDS with the stacked macros spaced
=============================================================

The RTL of the tag ``rtl-freeze`` went through the whole flow of commit
366505b, with the final report of commit fcc82cf: synthesis (143,925 cells),
placement, the clock tree, repair at the slow and fast corners, routing,
fill and the GDS merge. The flow took about 12 minutes at 8 threads. The
upper row-state macro of each stack column now stands 72 nm above the lower
one, the wide-metal M4 spacing, and the router finished with no marker,
against four in route-2.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-2
   * - setup WNS, slow / fast
     - +24.8 / +223.6 ps
     - +11.8 / +211.2 ps
   * - hold WNS, slow / fast
     - +4.4 / -1.1 ps (one endpoint at fast)
     - +17.6 / +2.8 ps
   * - hold buffers, after the tree / at global route / in all
     - 9,721 / 7,726 / 17,447
     - 12,940 / not read / 23,810
   * - global-route overflow, first pass / last pass
     - 91,240 / 252 tracks, no edge short of tracks
     - 294 / 148 tracks
   * - router markers left
     - 0
     - 4
   * - clock insertion at the register clock pins, mean / latest
     - 364 / 410 ps
     - 419 ps (mean)
   * - logic cells, SLVT share
     - 182,528, 6.2%
     - not read
   * - utilization of the core, fill aside
     - 51.9%
     - not read

The final report lists the ECO reserve: the grant loop, every path from
the combiner's request flops and the load's pending flops, has 80.6 ps of
setup slack at SS, to ``u_combiner.g_bank[3].entry0_data[7][7]``. That is
20 ps under the 100 ps that the plan keeps for the ECO rule. The spine
between the combining and APP rows is 193.8 x 7.9 um and has 1,039 um2 free,
room for about 6,500 cells of the mean size.

The centre line of the die (``make centre-cut``) is crossed by these routed
wires, against the raw tracks of each band:

.. code-block:: text

   band                     y (um)     M2 used/tracks   M4 used/tracks   M6 used/tracks
   lane area             0.0-131.2        816/3644        1312/2733         999/2049
   APP row and spine   131.2-181.1         70/1387          81/1040         275/780
   combining row       181.1-267.2         43/2391          23/1793         332/1345

The hold miss at the fast corner came after routing: the tree's repair
left +12 ps, the margin asked for, and routing took 13 ps of it back. The
next layout asks for a 20 ps margin.

Not read on this layout: IR drop and power from the sign-off command, which
ran on it as signoff-2.
