route-13: the layout of signoff-7
=================================

The flow of commit c8ec7ba (the ECO edit list of commit 3d8570d) in the
working checkout, 8 threads, from synthesis. The constraints now bound
only the three ``rst_n`` arcs of the functional mode (see ci-e32720a), so
synthesis and every repair saw other slacks than in route-12, and the
layout moved. The step after detailed routing again gave two endpoints a
delay buffer:

.. code-block:: text

   round 1: 2 endpoints under 5 ps
     u_decoder.g_row[2].read_record[63]$_DFF_P_/SI      hold +0.3 ps, setup +644.2 ps: hold_routed43152
     u_decoder.u_sequencer.table_shift[8]$_SDFF_PP1_/SI hold +4.9 ps, setup +604.2 ps: hold_routed43153
   round 2: 0 endpoints under 5 ps

The final report:

.. code-block:: text

   scene         setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   slow               42.3          0.0        0       15.4          0.0        0
   fast              224.0          0.0        0        5.7          0.0        0
   shift_slow        197.1          0.0        0       15.2          0.0        0
   shift_fast        551.5          0.0        0        5.7          0.0        0

Worst paths by group (``make path-report``, ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - (a) grant loop
     - +220.3
     - +118.0
     - +504.5
     - +26.3
   * - (b) write-back
     - +54.6
     - +21.8
     - +463.8
     - +8.3
   * - (c) SRAM reads
     - +46.6
     - +100.8
     - +288.7
     - +141.0
   * - (d) ports
     - +81.1
     - +16.3
     - +224.1
     - +7.9
   * - (e) other register to register
     - +42.3
     - +22.2
     - +414.2
     - +5.7

The worst setup path runs from ``u_combiner.filler_armed`` to
``u_combiner.filler_left[13]``, and the worst hold path at FF is an
unbuffered scan hop between two lanes (``g_lane[19].signs[2]`` to
``g_lane[39].record_final[15]/SI``, +5.7 ps, the register's
clock-to-output and 0.1 ps of wire). The reset arcs:

.. code-block:: text

   func  rst_n   -> s_llr_tready delay   228.4  slack   +214.6
   func  rst_n   -> desc_ready   delay   276.3  slack   +166.7
   func  rst_n   -> m_dec_tvalid delay   301.9  slack   +141.1
   func  presetn -> pready       delay   138.7  no bound

A first start of the whole run signoff-7 on commit c8ec7ba was stopped
during its layout for the same reason, before any sign-off. The ECO stage on this base first failed to make its edit list: a layout
net that matched a patched net in the script's one random draw differed in
the check's draw, and broke the refusal count's D. The script now confirms
each candidate in a second draw (commit 3d8570d), and then added 17 cells
and moved none; the grant loop with the rule reads +117.4 ps at SS, and the
ECO revision's worst setup and hold are the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-12
   * - setup WNS SS / FF
     - +42.3 / +224.0 ps
     - +7.4 / +189.1 ps
   * - hold WNS SS / FF (final report)
     - +15.4 / +5.7 ps
     - +12.9 / +5.7 ps
   * - hold buffers
     - 15,117
     - 17,213
   * - cells after routing (SLVT)
     - 179,859 (5.6%)
     - 181,979 (5.6%)
   * - design area
     - 57,206 um2
     - 57,329 um2
   * - global-route overflow after repair
     - 123 tracks
     - 181 tracks
   * - grant loop at SS, base / ECO
     - +121.7 / +117.4 ps
     - +80.4 / +43.7 ps

The early sign-off on this placement (``make early NUM_CORES=3``) passed
the constraint audit that ci-e32720a had failed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 791 s
   PASS  constrained  19 of 19 items passed, 793 s
   PASS  sdc          23 of 23 items passed, 793 s
