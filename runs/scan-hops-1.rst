scan-hops-1: where release 1.0's hold buffers sit, by scan hop and clock leaf
=============================================================================

``make hold-classes`` and ``make scan-hops`` (commit 96e214d) on the layout
of release 1.0: route-13, the build of commit 4ca217a in the working
checkout, whose ``6_final.def`` and ``4_cts.odb`` are byte for byte those of
the release run signoff-8's build. Two laypnr sessions each, two threads.

Hold buffers by class
---------------------

.. code-block:: text

   class          tree (placement estimates)   routed (extracted)
   reg                       854                     1,621
   reg+scan                  242                       422
   reg+sram                  587                       593
   scan                    7,704                    11,835
   scan+sram                   0                         1
   sram                      561                       639
   port_out                    0                         6
   total                   9,948                    15,117

The scan class alone is 78% of the buffers of the routed layout; the tree's
repair put 7,704 of them in, the repair after global routing 4,131 more.

Scan hops by clock leaf
-----------------------

A hop runs from a register's ``QN`` (or a ``scan_in`` port) to the next
register's ``SI``; its leaf is the net on each register's ``CLK`` pin.
Routed layout, extracted, shift mode, worst scene; a hop is short when its
hold slack is under the 8 ps that repair aims for:

.. code-block:: text

   kind                       hops  buffered   buffers    short
   one leaf                   8640         0         0        0
   two leaves                29820      9377     12233        6
   from scan_in                 16         9        25        0

The tree's database with every hold buffer of the scan hops taken out
(placement estimates), which is what the tree's repair saw:

.. code-block:: text

   kind                       hops  buffered   buffers    short
   one leaf                   8640         0         0        0
   two leaves                29820      6939      7925     4720
   from scan_in                 16         7        21        7

- No hop between two registers of one leaf has a hold buffer, or is short
  before repair: clock-to-output (38 to 45 ps at FF) covers the library hold
  time (6 to 10 ps), the 8 ps uncertainty and the 8 ps margin when both
  clock pins hang on one leaf.
- Every scan hold buffer sits on a hop between two leaves. 29,820 of the
  38,476 hops cross leaves, because placement stitches by location in
  horizontal bands, before the tree exists: a chain steps to another leaf
  1,862 to 2,149 times in its 2,562 registers.
- Before repair, 4,720 of the crossing hops were short on the tree; the
  tree's repair buffered 6,939. The other 2,219 met the margin and were
  padded, as the repair pads ends that meet it narrowly while it has
  passes left (see route-14).

Sample paths (shift_fast, written in full in
``scan_hops_cts_stripped.txt.paths``), ps:

.. code-block:: text

   capture SI                           launch CLK  capture CLK  CRPR   hold  clk-QN  slack
   u_combiner.bus_pair                       204.6        248.0  -15.9   7.8    38.0   -5.0
   u_combiner.g_bank[0].entry0_data[34]      206.9        247.8  -15.9   6.9    40.8   +1.3
   u_combiner.g_bank[0].entry0_data[70]      204.9        247.2  -15.9   6.4    39.9   -0.6
   u_combiner.g_bank[0].entry0_data[83]      206.2        249.1  -15.9   5.9    44.8   +4.4

The launch registers sit on leaves behind a clock gate that the tree
reaches about 40 ps earlier than the capture leaf. The early and late
derates (5% each way) apply to the 140 to 240 ps of clock path below the
common point, 10 to 12 ps a side, of which clock reconvergence pessimism
removal gives back only the common part.

What ordering can remove
------------------------

- Ordering alone, with each chain keeping its band, leaves a chain at least
  (its leaves - 1) steps: 4,235 in all against 29,820, because a band cuts
  through about 4,250 pieces of leaves.
- Cutting the bands along leaves as well leaves one step per leaf boundary
  inside a band and one at each band edge: 2,153 steps (route-14's order).
- What ordering cannot remove: those steps, the ``scan_in`` hops (16), and
  the functional classes (reg, sram, reg+sram: 2,853 buffers), which follow
  from the logic and the tree.
