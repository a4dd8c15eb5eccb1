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
     - The rule's flag is now a library flip-flop in the base, with next
       state 0, and the base's grants read it, so the win term is timed in
       the base and the combiner keeps its logic for a refused request.
       On a copy of route-4, before this, the ECO stage's edits took 549
       cells and missed the loop by 629.2 ps at SS, since synthesis had
       folded the base's grant into the combiner.
     - Run eco-1 (before); route-8: the loop at 92.7 ps at SS with the win
       term; eco-2: 15 cells added, none moved, the loop at 46.1 ps at SS
       and 40.9 ps of hold at FF with the rule, no repair needed.
   * - C7
     - The plan gates ``s_llr_tready``, ``desc_ready`` and ``m_dec_tvalid``
       with the raw ``rst_n`` and ``pready`` with ``presetn``, and gives
       those arcs no bound. Untimed, the ``m_dec_tvalid`` arc read 539 ps on
       route-9 against the port's 473 ps budget.
     - moderate
     - The three arcs from ``rst_n`` are bounded in functional operation
       to one core period, which leaves each port's own output budget after
       the output delay. The ``pready`` arc and the shift mode's arcs have
       output delays above the longest bound that the specification allows
       (one core period), so they stay unbounded and the integration notes
       say so. A first version bounded them to 10 ns and failed the
       sign-off command's constraint audit (CI run ci-e32720a).
     - Path report of route-13: the worst bounded arc at +103.2 ps at SS;
       sign-off's timing audits in signoff-7.
   * - C8
     - Repair fixes hold on estimated wires, and detailed routing took up
       to 10 ps from scan inputs fed by the ``scan_in`` ports, more than
       their 8 ps margin (route-10: -0.9 ps at FF).
     - moderate
     - A step after detailed routing extracts the wires and gives each
       endpoint under 5 ps one delay buffer, placed and routed alone.
     - Route-12: 2 buffers, hold at FF +5.7 ps in the final report;
       signoff-7.

Review of the ECO rule
----------------------

The ECO revision's rule was reviewed later by a review from the
requirements and the specification's section (ECO revision) alone, which
worked cases through small cycle models of its own. Its findings follow,
numbered on from the rows above. The section has since been rewritten from
the RTL. Eco-bench-2 is the bench and coverage run of the ECO revision at
the commit of this table, with the base sources run by the same bench for
comparison. The model tests run in CI.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 15
     - A repeat copy combined back-to-back while a load runs, then a new
       BG1 region cleared with the stream still back-to-back. Each win costs
       the combiner a beat, the buffer holds 13 beats at the clear, and the
       ECO revision stalls 12 cycles longer than the base, against the
       stated bound of 3.
     - serious
     - Wrong as stated. The bound of both revisions is now ``R + 3`` for
       any stream, and the addition for a given stream is given with its
       conditions, up to 12 in this case.
     - Model tests ``test_repeat_copy_fills_the_buffer_before_a_clear``
       (91 against 103 cycles) and
       ``test_clear_stall_within_region_plus_three``. **Open:** no bench run
       plays this stream. The top-level bench has its 12 runs, the most the
       sign-off command takes, and its stimulus comes from the committed
       cases.
   * - 16
     - The base figure "``R`` less the 16 beats of the buffer" assumes an
       empty buffer at the clear. After any stall a back-to-back stream
       keeps the buffer full.
     - serious
     - Right. In the RTL the buffer is full at every clear of
       ``backtoback``, because the combiner takes fewer than one beat a
       cycle. The worst case is now derived from a full buffer, less the
       beats that the combiner's windows take.
     - ``backtoback`` in eco-bench-2: 92 and 70 cycles in both revisions
       for regions of 102 and 78 words. Model test
       ``test_clear_stall_matches_backtoback``.
   * - 17
     - "Reaches 3 only from an empty buffer" is wrong: 3 needs a count
       carried into the clear, and a 16-cycle window gives 4.
     - minor
     - Statement withdrawn. The section now gives the timing of
       ``free_entries``, the slice and the window beats, and the model
       sweeps the count 0 to 3 against every start occupancy.
     - Model tests ``test_addition_depends_on_the_count_carried_in`` and
       ``test_no_win_from_a_nearly_full_buffer``.
   * - 18
     - The "one contested cycle in five" needs an idle cycle between load
       steps, which the section did not state. Without it the load wins one
       cycle in four.
     - minor
     - Stated as a property of the load unit, which requests nothing in the
       cycle after a step's last grant. An RTL assertion of the ECO
       revision checks it.
     - Every run of eco-bench-2 with the assertion. A copy with the load
       requesting in that cycle failed it in ``backtoback`` and ``stalls``.
   * - 19
     - A delayed write against the combiner's own next read, write or
       clear of the bank was not defined. The cost of a win to a
       read-modify-write was not bounded.
     - serious
     - Defined from the RTL. Each bank keeps one request until it is
       granted, so a read never overtakes a delayed write. A clear starts
       only after every bank is idle. A win moves the bank's accesses by
       one cycle. An RTL assertion checks that a refused combiner request is
       held with its write flag and address.
     - Every run of eco-bench-2 with the assertion. A copy whose clear drops
       a refused request failed it in ``stalls``. No run can put a win on a
       read-modify-write, since outside a clear a bank is never busy three
       cycles running (specification, Meetings on one bank). The
       ``rmw_win`` run of eco-bench-4 counts the load's refusals by
       read-modify-writes (140, at most 2 in a row, no win). **Open:** the
       address and write-flag checks have not been seen to fail.
   * - 20
     - Whether the clear's other banks write zeros again in a win cycle.
     - minor
     - Stated: they write zeros in the win cycle and request nothing until
       the address moves.
     - Read from the RTL. The request-held assertion of row 19 covers the
       banks that the load takes. **Open:** no check of the other banks.
   * - 21
     - A copy held during its block's load stalls the port for the rest of
       the load and the decodes before it, longer than any clear.
     - serious
     - Right, in both revisions. The section now gives this stall, bounded
       only by the decodes and ``m_dec_tready``, with the load's own part
       at ``4 R`` cycles. The ECO bench prints the longest stall of each
       case of ``stalls``.
     - ``stalls`` in eco-bench-2: 2,732 cycles in both revisions.
       **Open:** no run plays a checkpoint followed at once by a copy of the
       same block with the stream back-to-back.
   * - 22
     - While fewer than four entries are free the load wins nothing, for a
       whole copy in a back-to-back stream.
     - none
     - Holds, as the requirement asks. Stated, with what lets the load go
       on: the free cycle of each read-modify-write.
     - ``backtoback`` in eco-bench-2: no win, and every soft dump exact.
   * - 23
     - The count is per load, not per bank, which the section did not say.
     - none
     - Stated, with its reason: a step waits for its last bank, and one
       count costs three flops.
     - Arbiter unit runs (``bank_arbiter_tb``), in the coverage check of
       eco-bench-2.
   * - 24
     - ``load_priority`` has no rule of its own and always equals
       ``refusals == 3``.
     - minor
     - Stated as an invariant, with the reason for the flop (the win term
       comes from one flop). An RTL assertion checks it.
     - Every run of eco-bench-2. A copy that set the flop after two
       refusals failed it in ``backtoback`` and ``stalls``.
   * - 25
     - Loads that end early, discard jobs and a region reused while a load
       runs were not covered by the count's clear rule.
     - minor
     - Loads never overlap or abort and end with an empty request, and
       discard jobs request no bank, as now stated. An RTL assertion checks
       that a refused load bank is requested again.
     - Every run of eco-bench-2. A copy that dropped refused banks failed it
       in ``backtoback`` and ``stalls``.
   * - 26
     - The synchronous clear of the count needs clock edges during reset,
       and ``load_priority`` names both the flop and the model's option.
     - none
     - The 40-cycle minimum of ``rst_n`` with the clock running covers the
       clear. The model's option keeps its name, and the section calls it an
       option of the model's arbiter.
     - Arbiter unit run ``arbiter_directed`` (a reset clears the count).
   * - 27
     - The grant loop's equations, depth, the source of ``free_entries`` and
       its measurement were missing.
     - serious
     - Equations, the source register and the one added gate input are
       stated.
     - Eco-2 and the ECO stage of each whole run since: 15 to 18 cells
       added, none moved, the grant loop at +46 to +47 ps at SS; the ECO
       revision's sign-off in signoff-7.
   * - 28
     - The section was said to end in an empty table.
     - none
     - The table of measured stalls had its figures. It now gives the bound
       and the ``backtoback`` and ``stalls`` figures of both revisions.
     - The section (ECO revision), with eco-bench-2.

Review of the spare field
-------------------------

The first plan of the spare field (Cobourg-LDPC specification, Spare cells)
was read against the requirements and the specification's sections Size,
Floorplan and ECO revision by a review that had no part in it, before the
layout of the revised field. Its findings follow, numbered on from the rows
above. Spares-2 is the base laid out with the revised field, and eco-metal-4
the metal-only ECO revision built on it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 29
     - The rule's logic starts in the grant loop and ends at the count and
       the flag's data input, but the grant clusters were spread along the
       spine away from the flag and the grant drivers.
     - serious
     - Grant clusters are anchored by query on the load grants, the request
       flops and the flag: one at the flag, the others within a few um of
       the nearest load grant. ``make grant-loop`` times the rule's ends too.
     - Spares-2 (distances 0.6 to 5.4 um). Eco-metal-4: the rule's ends at
       +198.8 ps at SS, the grant loop with the rule at +116.1 ps.
   * - 30
     - The mix was twice a change by cell count but not kind by kind; the
       rule alone needs 12 inverters.
     - serious
     - The mix follows the rule mapped onto the spare kinds, with AND2 and
       OR2 added, 42 gates a grant cluster. One or two grant clusters hold
       the rule.
     - Eco-metal-4: 17 spares from three grant clusters, 14 gates, a
       buffer and 2 flops.
   * - 31
     - The spare flops' scan enable was not said to be connected.
     - serious
     - SE goes to the scan enable, and the floorplan check holds it.
     - ``make check-floorplan`` (spares items); ``make scan-shift`` on
       spares-2, 16 chains.
   * - 32
     - Clusters at a unit's register centroid land on macros, in pin
       channels and on each other.
     - serious
     - A unit's registers are split into one group per cluster, and each
       cluster stands on free rows outside the macro halos, pin channels and
       the spine. Groups inside the bank array are served from its edges
       (at most 100 um).
     - Spares-2 table; the self-test's copy with a cluster in the spine
       fails.
   * - 33
     - A metal-only ECO needs the base's cells, places and fill held, and
       the frozen check's except for new flops would become false.
     - serious
     - The ECO configuration keeps ``base_layers`` and drops the except for
       new flops. The metal-only stage runs no placement and no fill.
     - Eco-metal-4: 0 cells added, moved or removed, and the sign-off
       command's frozen check alone on it passed 7 of 7, ``base_layers``
       among them.
   * - 34
     - A change's flops on two clock leaves can miss hold, which metal
       cannot mend.
     - minor
     - A cluster's two flops stand side by side on one leaf, and the ECO
       takes its flops from one cluster. Grant clusters carry two RVT
       hold buffers.
     - Spares-2 (every cluster's flops on one leaf); eco-metal-4 (rule ends
       +68.7 ps of hold at FF).
   * - 35
     - The APB region's spare flop was on ``clk``.
     - minor
     - It takes its region's clock, ``pclk``, and the ``pclk`` chain.
     - Spares-2; the self-test's copy with the APB flop on ``clk`` fails.
   * - 36
     - Regions were sized from whole units and one region named no
       register prefix.
     - minor
     - The regions and their prefixes are in ``flow/spare_cells.txt``, the
       placement report gives each prefix's register count, and a prefix
       that matches nothing stops placement.
     - The check's copy with a misspelt prefix fails.
   * - 37
     - The kit's Liberty gives tie cells no limit, so a tie rule could not
       be checked.
     - minor
     - Project rule: one TIELO for at most 8 inputs within 5 um, one TIEHI
       a cluster.
     - Spares-2 (farthest input 4.7 um routed); the self-test's copy with a
       tie net of 16 inputs fails.
   * - 38
     - The field's cost was left to a run record.
     - minor
     - The specification gives area, leakage and clock power from the
       Liberty (``make spare-cost``).
     - Spares-2, where the timer's figure on the routed layout is also
       given.
   * - 39
     - The check ran on the placed layout alone, and spare flops could be
       resized by repair.
     - minor
     - The check runs on the placed and the routed layout. Spare flops
       become ``dont_touch`` after the tree.
     - ``make check-floorplan`` and ``make check-targets`` on spares-2, 24
       of 24 each.
   * - 40
     - Equivalence with unmatched spare registers was not addressed.
     - minor
     - None needed: both equivalence checks pair registers by function, and
       a spare flop's data input is tied.
     - ``make equiv`` on spares-2: equivalent. The sign-off command's
       equiv alone on the metal-only ECO: 6 of 6 (eco-metal-4).
