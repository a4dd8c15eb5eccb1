route-4: the reset bypass cell and a 20 ps hold margin
======================================================

The crossing check of signoff-2 found the raw resets reaching about 2,250
registers. Synthesis had merged the test bypass of each reset synchronizer
into the logic that reads the reset, as an OA222 with a consensus term:

.. code-block:: text

   OA222x2 _149855_ (.A1(net13288), .A2(net2349), .B1(test_mode), .B2(_037429_),
                     .C1(net2349), .C2(_037429_))

With ``test_mode`` at 0 the term ``(C1 | C2)`` still passes the raw reset
on, so the arc stays. The bypass is now an AO22 cell in the reset
synchronizer wrapper, kept by synthesis (commit 687ae73). The port-trace
match against the first passing RTL gives 66,822 equal cycles, and the
bench passes. Synthesis gives 144,949 cells, 1,024 more than before,
because the resets no longer merge into the logic that reads them.

Route-3 missed hold at FF by 1.1 ps after routing, having had +12 ps after
the tree, so the hold margin went from 12 to 20 ps. The flow of commit
ff4039a took this RTL to GDS in about 12 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-3
   * - setup WNS, slow / fast
     - +27.8 / +201.8 ps
     - +24.8 / +223.6 ps
   * - hold WNS, slow / fast
     - +24.1 / +11.1 ps
     - +4.4 / -1.1 ps
   * - hold buffers, after the tree / at global route / in all
     - 24,148 / 7,372 / 31,520
     - 9,721 / 7,726 / 17,447
   * - global-route overflow, last pass
     - 385 tracks, no edge short of tracks
     - 252 tracks
   * - router markers left
     - 0
     - 0
   * - clock insertion at the register clock pins, mean / latest
     - 395 / 423 ps
     - 364 / 410 ps
   * - logic cells, SLVT share
     - 196,635, 5.6%
     - 182,528, 6.2%
   * - die, utilization of the core
     - 425.6 x 267.5 um, 52.8%
     - 425.1 x 267.2 um, 51.9%
   * - grant loop slack at SS
     - 89.8 ps
     - 80.6 ps
   * - spine free area
     - 1,140 um2 (about 7,400 cells)
     - 1,039 um2

The 8 ps of extra margin cost about 14,000 hold buffers; which paths took
them was not read. The grant loop is still 10 ps short of the 100 ps kept for the ECO
rule; its worst path ends at a combiner data register that loads on the
grant.

The scan-shift and reset-from-X simulations, the targets check and the
centre-cut count pass on this layout:

.. code-block:: text

   scan shift PASS: 16 chains (chains 3, 7, 11, 14 and 15 inverted)
   reset from X PASS: 6 outputs
   19 passed, 0 failed                        (make check-targets)
   lane area        0.0-131.4   M2 810/3650   M4 1329/2738   M6 1105/2053
   APP row, spine 131.4-181.4   M2  71/1387   M4   85/1040   M6  294/780

The sign-off command's size, structure, placement, grid, macros, equiv,
LVS, gate-level simulation, power and IR-drop checks also ran on route-4
(``--only``, about 41 minutes) and all passed: 183.4 mW on the workload,
IR drop 1.71% on VDD and 1.75% on VSS. With the crossing, RTL, slack, electrical
and clock checks above, only DRC, routing, the timing audits (SDC,
constraints, exceptions, corners, parasitics) and mutation have not run on
route-4.

