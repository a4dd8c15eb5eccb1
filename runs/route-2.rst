route-2: the frozen RTL to GDS
==============================

The RTL of the tag ``rtl-freeze`` (143,925 cells, 38,491 registers) was
taken through the clock tree, repair at the slow and fast corners, routing,
fill and the GDS merge with the flow as it stood between commits c7abfc7
and 2abd23e. The figures are the
flow's own reports; no sign-off run was made on this GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - signoff-1 layout (earlier RTL)
   * - setup WNS, slow / fast
     - +11.8 / +211.2 ps
     - +32.1 / +214.8 ps
   * - hold WNS, slow / fast
     - +17.6 / +2.8 ps
     - +26.1 / +1.6 ps
   * - hold buffers, after the tree / in all
     - 12,940 / 23,810
     - 5,622 / 11,274
   * - global-route overflow, first pass / after repair
     - 294 / 148 tracks
     - 668 / 582 tracks
   * - router markers left
     - 4
     - 4
   * - clock insertion, mean
     - 419 ps
     - 352 ps (sign-off, SS)

The four router markers are M4 spacing between the two stacked row-state
macros of each stack column: the macro placement snaps the upper macro
20 nm above the lower one, which leaves a 20 nm gap between their M4
obstructions. Sign-off's routing check passed the same markers in
signoff-1. The SRAM clock lead came out between 4.9 and 66.4 ps against the
planned 60 ps, because the tap choice measured the wire from the middle of a
tap net; commit 2abd23e measures it from the tap's driver, and the tree
built with that fix gave setup +0.4 ps and hold +11.5 ps after its repair.

Not run: a whole sign-off run on this GDS, the scan-shift simulation and the
four-state netlist simulation.
