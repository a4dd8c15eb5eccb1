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
