eco-1: the fairness rule on route-4, unrepaired
===============================================

The draft of the ECO revision (the arbiter's fairness rule, with a two-bit
refusal count and a priority flag) was applied to a copy of route-4's
routed database by the new ECO stage, and the grant loop was timed at SS
and FF, one corner a session. The stage ran with its cell budget raised to 2,000, so
that the loop could be measured. With the budget of 300 it stops before
writing the database.

Synthesis of the patched RTL gives 144,824 cells. Of the register and macro
inputs, 1,847 change function against the base synthesis, nearly all in the
combiner (1,024 ``entry0_data`` bits, 354 ``entry1_data`` bits, the entry
addresses and the bank states). Under the base rule the grant equals the
request, and synthesis folded the grant out of the combiner, so the rule
needs new logic there as well as in the arbiter. The edit list mends 1,775
of these inputs by moving 20 nets or pins onto the new grant signals. The
remaining 72 (entry addresses, ``request``, ``clear_addr``, ``clear_active``)
take cones copied from the patched netlist, 545 cells in all. Simulated
again with a second random draw, the edited netlist gives the patched
function at all 157,632 inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - eco-1
   * - grant loop setup, SS, one corner a session
     - +89.8 ps
     - -629.2 ps
   * - grant loop hold, FF, one corner a session
     - +33.5 ps
     - +48.0 ps
   * - setup WNS, slow scene of the final report
     - +27.8 ps
     - -629.4 ps, 1,878 ends failing
   * - hold WNS, slow / fast
     - +24.1 / +11.1 ps
     - +24.1 / +11.1 ps
   * - cells added / moved / removed
     - 
     - 549 / 0 / 205
   * - nets routed again, router markers
     - 
     - 1,124, 0
   * - spine free area
     - 1,139.5 um2
     - 1,100.1 um2
   * - clk chain 11 length
     - 2,563
     - 2,566

The worst path runs from ``u_bank_arbiter.load_priority`` through ten
copied gates to ``u_combiner.clear_left[3]``:

.. code-block:: text

   u_bank_arbiter.load_priority$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)  170 ps, slew 256 ps
   eco__200192_/Y (AO32x1_ASAP7_75t_SL)                                158 ps
   ...
   u_combiner.clear_left[3]$_SDFFE_PP0P_/D                             arrival 1,851 ps

No timing repair ran in the stage, and the copied cells keep the drive
strengths of the patched synthesis, which sized them for a different
placement. The three new registers have an asynchronous reset and no scan
twin, so each takes a scan multiplexer (AO22 with ``scan_en`` and its
complement) and they join chain 11 behind the nearest clk scan register.
The chain walk for the scan-shift bench passes on the ECO netlist, and
fails, as it must, with the base chain report.

Open:

- The stage is 249 cells over its budget of 300, and the grant loop misses
  by 629 ps. A repair step, or a cut of the copied cones at the new grant
  nets, is still to be written.
- The three new registers use an asynchronous reset, where every other
  register of the design resets synchronously. The gate-level scan shift and
  reset runs, equivalence and the sign-off checks have not run on the ECO
  layout.
- The edit list's function check is by random simulation (1,024 patterns
  in two draws), not a proof.
