Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second set of cases was
raised later against the plan and the requirements. Each row gives the
failing case, its severity, what was changed, and the test or run that
covers it. Where the cover is not in place yet, the row says so.

A cover names the run that shows it. CI is the run on commit 1255825, whose
RTL is that of the current layout. Route-4 is the current layout (flow of
commit ff4039a), on which the sign-off command ran every check but DRC,
routing, the timing audits and mutation, one group at a time. Signoff-2 is
the whole sign-off run on route-3, the layout before it. A cover marked
**Open** is not shown by any run yet. Two such runs are still to come: the
hold buffers are to be reworked by class, and no whole sign-off run has been
made on route-4.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Every lane count from 48 to 63 needs four passes at Zc = 192
       (P = 48), so 2 x 4 x 197 = 1,576 APP port cycles an iteration, about
       2,124 with latency and stalls, against 2,000.
     - serious
     - ``LANES`` stays 64; the planned size follows the first synthesis.
     - Cycle model: 1,494 cycles an iteration at 64 lanes and 1,950 at 48
       (model tests ``test_cycle_model_meets_target`` and
       ``test_cycle_model_lanes``). Workload run in CI: 1,494 on the RTL,
       within the locked goal of 2,000. The model puts 48 lanes below the
       estimate of about 2,124, and 64 lanes are kept for margin
       (specification, Parameters).
   * - 2
     - BG2, Zc = 192, rv 0: beats 0 to 2 land in the same two combining
       words of bank 0, so beat 1 reads before beat 0's write lands, or a
       plain interlock drops the rate to 2 LLRs a cycle. BG1, Zc = 176 hits
       four words in four banks for four beats.
     - serious
     - The combiner gathers each word's LLRs in open words per bank and does
       one read-modify-write a word, with a same-word interlock. The rate is
       derived in the combining-rate note.
     - ``backtoback`` run, passed in CI: sums checked one for one by soft
       dumps at Zc = 192 and 176, 11,625 LLR beats in 11,868 cycles (0.980
       beats a cycle). The longest backpressure it prints is not recorded.
   * - 3
     - With the row-state macros in the south corners, the lane band carries
       the row-record crossing and the shifter's wide stages, at least 5,120
       wires against about 5,900 horizontal tracks.
     - serious
     - Row-state macros in two stacks on the west and east edges, rotator
       split west and east, shifter wide stages over the APP row.
     - Route-4: 385 tracks of global-route overflow in the last pass, no
       edge short of tracks, no router marker. In the lane area the centre
       line is crossed on 810 of 3,650 M2, 1,329 of 2,738 M4 and 1,105 of
       2,053 M6 tracks (``make centre-cut``). No congestion map was kept.
       **Open:** the routing and DRC checks of sign-off have not run on
       route-4; they passed on route-3 in signoff-2.
   * - 4
     - About 50,400 of 56,000 cells in 15,640 um2 (57% at the start, 65 to
       80% after scan and repair) while 21,000 um2 beside the bank array
       held only the APB registers.
     - serious
     - The lane band spans the full width between the stacks.
     - Route-4: 46% utilization of the core at the floorplan, 52.8% final,
       and the sign-off placement check passed. **Open:** no run has read
       the utilization of the lane band alone.
   * - 5
     - The shifter alone needs about 9,200 cells against 7,000, the rotator
       6,100 against 5,000, and 2,800 SRAM inputs with 50 ps hold need
       buffers counted nowhere.
     - serious
     - Estimate rewritten to about 65,000 cells; SRAM clock pins hung on the
       register tree about 60 ps early.
     - Cells by unit from the synthesis of route-4 (144,949 cells; the
       shifter 21,194): specification, Size. The rotators hold no register
       and are not counted apart. Hold buffers of route-4, with a 20 ps
       hold margin: 24,148 after the tree, 7,372 at global route, 31,520 in
       all, with hold met at every corner. Which paths took them, and how
       many sit at SRAM inputs, was not read. **Open:** the hold buffers are
       to be reworked by class and counted again.
   * - 6
     - BG2 row 1 (degree 10): the second pass reads in cycles 1 to 10 while
       the first pass's write is fixed at cycle 10, so one single-port macro
       gets a read and a write in one cycle.
     - serious
     - Write slots are fixed; a read that would take the port in a write
       cycle waits one cycle.
     - RTL assertions in the layer sequencer: no APP macro reads and writes
       in one cycle, and each pass's first write is exactly 10 cycles after
       its last read. A failed assertion fails a bench run, and every bench
       run passed in CI.
   * - 7
     - ``rst_n`` falls mid-cycle with ``s_llr_tvalid`` and ``s_llr_tready``
       high: a synchronously reset ``s_llr_tready`` stays 1 at the next edge
       and the beat is lost. An output stage behind a clock gate enabled by
       ``m_dec_tready`` never takes its reset value while ``m_dec_tready`` is
       low.
     - serious
     - Handshake outputs gated by the asynchronously asserted reset; every
       clock gate's enable includes its domain's reset.
     - ``reset_core``, ``reset_apb`` and ``reset_both`` runs with
       ``m_dec_tready`` held low, passed in CI. Four-state simulation of the
       routed netlist of route-4 from X (``make netlist-reset``) passed: all
       six control outputs known after release, handshakes low in reset. The
       target also requires a copy without the reset of the ``m_dec_tlast``
       register to fail. The crossing check of sign-off passed on route-4.
   * - 8
     - ``fakeram_256x64`` has write data at 19 to 37 um of 42, just under the
       controls, not in the lower half.
     - minor
     - Statement corrected; APP write registers at mid-height, clear of the
       spine.
     - **Open:** no run shows it. No flow script places the APP write
       registers, and no run record reads where they lie.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 9
     - BG2 parity column 51 appears only in row 41. Two noisy copies give a
       sum of -40 for a true 0. With 4-bit minima and no scale, ``c2v`` is at
       most 15, so the value never crosses zero and a block with correct data
       bits fails.
     - serious
     - A quantization step ``2^qshift``, given per checkpoint, divides
       ``|v2c|`` before the 4-bit saturation and multiplies ``c2v`` back.
     - Reference model tests and every decoding run (``qshift`` above 0 in
       the multi-copy cases), passed in CI.
   * - 10
     - No rule frees a combining region. If success frees it, a queued copy
       of the old block adds into the new one; if nothing frees it, two
       failed blocks hold 204 of 256 words for good.
     - serious
     - The last copy is marked. A region is freed when its last copy is
       combined and no decode of it waits or runs. After a pass, later
       copies are taken and dropped.
     - ``fail_then_pass`` and ``desc_errors`` runs, passed in CI.
   * - 11
     - A checkpoint load of block A can run while copy 3 of A is being
       combined, so the load mixes sums with and without copy 3.
     - serious
     - The load starts after the checkpoint copy's last write; a later copy
       of the same tag waits until the load has read the whole region.
       Copies of other tags go on.
     - ``fail_then_pass`` and ``workload`` runs (later copies queued during
       a load), outputs checked against the model's checkpoint sums, passed
       in CI.
   * - 12
     - A refused descriptor queues no job, so its LLRs are added to the next
       copy's region, or the stream hangs once the input buffer is full.
     - serious
     - A refused descriptor queues a discard job that takes and drops its
       copy through ``s_llr_tlast``, and a refusal packet in its place.
     - ``desc_errors`` run, passed in CI.
   * - 13
     - BG2, Zc = 192, rows 26 and 27: the next pass's fixed write slot
       overlaps the previous pass's writes when the next layer has a lower
       degree.
     - serious
     - A pass's last read waits until its write slots fall after the
       previous pass's last write; the cycle model includes the stall.
     - Cycle model (model tests) and the RTL assertions of finding 6, in
       every bench run; passed in CI.
   * - 14
     - The 42 um APP row has about 620 M6 tracks, while the shifter's
       crossing and bank-offset stages need about 1,792 wires, so about 1,170
       return to the lane area beside the 2,048 of the row-record rotation.
     - none
     - No change. The case does not hold for the layout as built. The router
       takes most of the crossing through the lane area, which is 131 um high
       on the frozen outline. In run route-3, 3,127 wires cross the centre
       line there on 8,426 raw M2, M4 and M6 tracks (37%), and 426 cross the
       APP row and spine on 3,207 (13%).
     - ``make centre-cut`` on the routed DEF of route-3 and of route-4,
       with no router marker on either. On route-4, 3,244 wires cross the
       lane area on 8,441 tracks (38%) and 450 cross the APP row and spine
       on 3,207 (14%). **Open:** the routing check of sign-off has not run
       on route-4.

Faults found in closure
-----------------------

Faults in the plan that closure of the layout brought out. Route-6 is the
layout of the whole sign-off run signoff-3 (commit 31f7d37).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The scan chains are stitched by place after global placement, before
       the clock tree exists, so neighbours in a chain may hang on different
       clock leaves. Each hop is a register's clock-to-output and under a
       micron of wire, and about one hop in three needs a hold buffer.
     - serious
     - Hold margin by class: the scan inputs get 8 ps, the margin that their
       measured drift from the tree to the routed layout asks for, rather
       than the 20 ps that all paths had. A stitch that follows the tree's
       leaves is not written.
     - ``make hold-classes``: scan-class hold buffers 27,286 on route-4,
       11,829 on route-6. **Open:** the stitch by clock leaf.
   * - C2
     - The kit's scan register has its SI hold check in every mode, so the
       timer checks SI hold in the functional mode too, where ``scan_en`` is
       0. With a larger functional margin, repair buffered the scan paths
       to that margin.
     - serious
     - For repair only, SI hold is left to the shift mode
       (``flow/hold_margins.tcl``); sign-off times SI in both modes.
     - Route-5 against route-6: scan buffers after the tree 16,623 and
       7,112; hold at FF met in signoff-3.
   * - C3
     - The four row-state macros at the die's east corner had no clock-tree
       tap within 60 um near their target, so they were clocked 21 to 29 ps
       after the registers that drive them and their inputs needed hold
       buffers against the macro's 50 ps hold.
     - serious
     - The tap search widens its reach until a tap lands within 10 ps of
       the target.
     - SRAM clock report of route-5 and route-6: every macro 36 to 71 ps
       ahead of its registers.
   * - C4
     - The RTL comparison's reader takes unpacked register arrays as
       memories, so 1,408 combiner registers found no partner and the
       combiner was listed as retimed, which it was not.
     - moderate
     - The combiner's register arrays are packed vectors; cycle-exact by the
       trace match (66,822 cycles).
     - RTL comparison passed in signoff-3 with no retimed entry.
   * - C5
     - The RTL ties each scan output low, and port buffering passes tied
       ports by, so after stitching a scan output had no port buffer unless
       repair added one (signoff-2 failed the port-buffer check at
       ``scan_out[15]``).
     - moderate
     - The stitch adds a buffer at every scan output that has none.
     - 16 scan output buffers in route-5 and route-6; electrical check.
   * - C6
     - The grant loop's slack moves with the hold buffering around the bank
       array: 89.8 ps on route-4, 139.3 on route-5, 107.1 on route-6, all at
       SS, against the about 100 ps kept for the ECO rule.
     - moderate
     - None in the base; the ECO's own timing is measured on the routed
       base.
     - Final reports of route-4 to route-6 (ECO reserve).
