signoff-2: whole sign-off run on route-3
========================================

The sign-off command ran every check, in both modes and at the slow,
typical and fast corners, on the GDS of route-3: the frozen RTL of the tag
``rtl-freeze`` laid out by the flow of commit 366505b. It was run with
``-j 4 --record`` and took 172 minutes, of which DRC took about 95 (233
windows) and the timing audits about 30. Its figures are the first rows of
``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 24 checks passed. Failed: slack and record, each
only because a pending row had nothing left under it. Open: rtl, crossings
and electrical.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over corners and modes
     - +29.9 ps
   * - hold slack, worst over corners and modes
     - +5.2 ps
   * - cells after synthesis, timed endpoints
     - 143,901 (the command's count), 160,372
   * - die, core
     - 113,600 um2, 110,725 um2
   * - wire length
     - 2.24 m
   * - power on the workload
     - 183.2 mW
   * - static IR drop, VDD
     - 1.91% (13.4 mV), limit 2%
   * - exceptions, endpoints they cover
     - 16, 8,140
   * - DRC
     - no marker in a judged rule on 233 of 1,161 windows; 120,541 markers
       in 13 rules that stock blocks break too
   * - mutants
     - passed; survivors in the load's filler compare, a clock-gate clock
       inversion and the LLR slice reset, as the verification note lists

Failing and open checks
-----------------------

.. code-block:: text

   OPEN  crossings    fail reset/rst_n: presetn to u_apb_regs.prdata[0]: stage 1 of 2
                      (u_apb_regs.prdata[0]) must feed one flip-flop of its own clock ...
                      and 2231 more
   OPEN  rtl          fail registers: 1549 of 38394 registers' next states differ from
                      the RTL: u_combiner.bus_addr[0][0] ... and 1544 more
   OPEN  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad
                      between: scan_out[15]
   FAIL  slack        fail pending/*: nothing fails under the pending row cobourg_ldpc:slack
   FAIL  record       fail pending/*: nothing fails under the pending row cobourg_ldpc:record

Causes and fixes
----------------

The crossing check found the raw resets at about 2,250 registers. Synthesis
had merged the test bypass of each reset synchronizer into the logic that
reads the reset, as an OA222 with a consensus term, and that term passes
the raw reset on with ``test_mode`` at 0. Commit 687ae73 makes the bypass an
AO22 cell in the wrapper; the check passes on route-4.

The RTL comparison could not pair 1,408 of the combiner's entry registers,
which its reader takes as memories, and 141 combiner registers that they
feed then differed. The equivalence checker proves the placed netlist equal
to the RTL, so the combiner is listed under ``[[retimed]]``; the check
passes on route-4.

The last register of chain 15 drove ``scan_out[15]`` with no buffer. On
route-4 the port has one and the electrical check passes, but nothing in
the flow asks for it yet.

Setup and hold passed at every corner, so the slack and electrical rows of
signoff-1 were removed. The record row now says that the recorded figures
are those of route-3.

Not run on route-3: the project's scan-shift and reset-from-X simulations,
which ran on route-4.
