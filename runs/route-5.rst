route-5: hold margins by class, scan output buffers, SRAM clock taps
====================================================================

The RTL of route-4 (commit 687ae73, synthesis reused, 144,949 cells) laid
out by the flow of commit c1c2b56, at 8 threads, in 9 minutes 16 seconds
from the netlist to GDS.

Hold buffers by class
---------------------

``make hold-classes`` counts the hold buffers of the tree's database and of
the routed one by the class of the endpoint at the end of each buffer
chain (``flow/hold_classes.tcl``). On route-4 nearly nine in ten delayed a
scan input:

.. list-table::
   :header-rows: 1

   * - class
     - route-4, after the tree
     - route-4, routed
     - route-5, after the tree
     - route-5, routed
   * - scan input (shift mode)
     - 21,614
     - 27,286
     - 16,623
     - 22,750
   * - register to register (functional mode)
     - 190
     - 1,491
     - 543
     - 1,081
   * - SRAM inputs (functional mode)
     - 505
     - 589
     - 431
     - 503
   * - register and scan input behind one buffer
     - 1,625
     - 1,742
     - 230
     - 585
   * - register and SRAM inputs behind one buffer
     - 183
     - 363
     - 545
     - 626
   * - other mixes
     - 31
     - 49
     - 2
     - 10
   * - total
     - 24,148
     - 31,520
     - 18,374
     - 25,555

No hold buffer on either layout delays a register fed from an input port
or an output port.

The margin was one figure, 20 ps, for every path. Comparing each buffered
endpoint's hold slack after the tree (placement estimates) with its slack
on route-4's extracted layout gave the drift by class, as the 0.1st and 1st
percentiles of the change: scan inputs -6.8 and -4.1 ps, register inputs
-8.1 and -3.5 ps, SRAM inputs -13.5 and -10.1 ps. The flow now repairs
hold with 8 ps for the scan inputs and 15 ps in the functional mode
(``flow/hold_margins.tcl``: the functional hold uncertainty is raised 7 ps
above the constraints' 8 ps for repair alone).

Route-4's SRAM clock report showed the four row-state macros at the die's
corner clocked 21 to 29 ps after the registers that drive them, since no
tap within 60 um came near their target. The tap search now widens its
reach until a tap lands within 10 ps; every SRAM is now clocked 36 to 71 ps
ahead of its registers, against 47 to 86 ps (and the four late ones)
before.

What is left is the scan class. At global route the repair found 2,493
endpoints under the margin, the worst at -30.4 ps on a shifter scan input
(``u_decoder.u_shifter.g_write[1].write_slice[32]``), after meeting 8 ps on
placement estimates. 6,127 scan buffers went in there. Which part of that
drift is the clock wires (estimated after the tree, globally routed here)
and which the data wires was not read. The
chains are stitched by place after global placement, before the tree
exists, so neighbours in a chain may hang on different clock leaves. A
stitch that follows the tree's leaves is not written; it is the next
measure for this class.

Figures
-------

From the flow's final report (``6_timing_by_scene.txt``,
``6_eco_reserve.txt``), which reads the extracted parasitics by scene:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-4
   * - setup WNS, slow / fast
     - +30.5 / +202.3 ps
     - +27.8 / +201.8 ps
   * - hold WNS, slow / fast
     - +31.6 / +12.3 ps
     - +24.1 / +11.1 ps
   * - hold buffers, after the tree / at global route / in all
     - 18,374 / 7,181 / 25,555
     - 24,148 / 7,372 / 31,520
   * - logic cells, SLVT share
     - 190,708, 6.2%
     - 196,635, 5.6%
   * - clock insertion at the register clock pins, mean / latest
     - 375.3 / 408.2 ps
     - 395 / 423 ps
   * - global route after repair, edges over the adjusted capacity
     - 339 edges by 341 tracks, all with free tracks
     - 385 tracks
   * - router markers left
     - 0
     - 0
   * - utilization of the core
     - 52%
     - 52.8%
   * - grant loop slack at SS
     - 139.3 ps, worst to ``u_combiner.window_count[1]``
     - 89.8 ps
   * - spine free area
     - 1,137 um2 (about 7,300 cells)
     - 1,140 um2
   * - scan output buffers added by the stitch
     - 16
     - none (one present by chance at chain 15)

The grant loop gained 50 ps with 6,000 fewer hold buffers around the bank
array; its worst path now ends at the combiner's window count rather than
at an entry register.

Sign-off checks
---------------

The sign-off command ran on route-5 with ``--only`` (``-j 4``): size,
crossings, electrical (the port-buffer check included, with a buffer at
every scan output), parasitics, slack, corners, exceptions, constrained,
clocks and sdc all passed. Its routing check was stopped unfinished, to
free memory for the whole run of the next layout; goals and routing have
no result on route-5.
