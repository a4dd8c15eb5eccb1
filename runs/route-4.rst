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
   * - global-route overflow, last pass / after repair
     - 385 / 341 tracks, no edge short of tracks
     - 252 tracks / not read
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

Paths by group and congestion
-----------------------------

The routed database and SPEF of this run were read again with ``make
path-report``, one session a corner, and the global-route log and congestion
reports with ``make congestion-report``. Both listings are kept in
``runs/route-4-paths.txt``. The groups are taken in this order, and a path
belongs to the first that fits:

- (a) grant loop: request and pending flops to ``ce``, ``we`` and ``addr`` of
  the 16 bank macros
- (b) write-back: from or into the shifter, into lane stages 4 to 6, and
  decoder registers into the APP macros
- (c) SRAM reads: from the macro data outputs
- (d) ports
- (e) the other register-to-register paths

.. list-table:: Worst slack by group (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - (a) grant loop
     - +207.0
     - +142.2
     - +544.7
     - +33.5
   * - (b) write-back
     - +40.7
     - +24.1
     - +449.9
     - +11.1
   * - (c) SRAM reads
     - +34.7
     - +67.0
     - +252.6
     - +119.1
   * - (d) ports
     - +49.9
     - +58.7
     - +206.8
     - +21.2
   * - (e) other
     - +27.8
     - +32.1
     - +412.4
     - +14.6

Hold in the shift mode equals the functional hold in every group at both
corners. Every worst hold path ends at a scan input (``SI``), in the functional
mode too, because the library checks ``SI`` whatever ``scan_en`` holds. The
worst of each column is the worst of the whole design, which the report
checks, and agrees with the flow's figures except setup at FF, +206.8 against
+201.8 ps. That path ends at ``m_dec_tvalid``, whose budget counts from the
mean clock arrival, and the flow's report times both corners in one session.
The 5 ps were not looked into further.

- The grant loop to the macro pins keeps +207.0 ps at SS. The 89.8 ps of the
  ECO reserve belong to a path from the same request flops to a combiner data
  register (``u_combiner.g_bank[4].entry0_data[4][0]``), which falls in group
  (e) and is not among its worst three.
- The write-back's worst setup path runs from the P-lane rotation register
  (stage 3) into ``v2c_magnitude`` (stage 4), 109.4 ps of it the register's
  clock-to-output delay.
- The combining reads are the SRAM group's worst at SS (+34.7 ps), the
  row-state reads at FF (+252.6 ps). The typical-only macro view gives 239.8 ps
  at every corner, and the net from ``g_row[5]`` ``rd_out[82]`` to its capture
  register takes 361.8 ps at FF. Where that register sits was not read.

The global route's last congestion table, at the end of its first pass:

.. code-block:: text

   layer    resource     demand   usage  overflow  max H/V
   M2      2,028,625    409,890  20.21%        18      1/0
   M3      2,985,771    866,972  29.04%         0      0/0
   M4      2,227,532    895,020  40.18%        52      2/0
   M5      2,706,696    535,066  19.77%         0      0/0
   M6      1,777,977    817,027  45.95%       315      2/0
   M7      1,957,420    450,428  23.01%         0      0/0
   Total  13,684,021  3,974,403  29.04%       385      5/0

The marker reports give 385 tracks over capacity on 370 gcells at the end of
that pass, 384 after the design repair and 341 on 307 gcells after the timing
repair. No gcell is more than 4 tracks over, and the worst lies at the north
edge of the die, near (278, 265) um.
