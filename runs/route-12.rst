route-12: one delay buffer per endpoint after routing
=====================================================

The flow of commit 0006d53 in the working checkout, 8 threads, from
route-10's global route. ``flow/hold_eco.tcl`` runs after detailed routing:
it extracts the routed wires, reads them, reads the constraints again so
that the port budgets follow the routed tree, and gives each endpoint under
``ROUTED_HOLD_MARGIN`` (5 ps) one ``BUFx2`` beside its pin, unless its setup
slack is under 30 ps. The new cells are placed with every other cell
locked, their nets lose their wires and are routed again, and the fill is
laid anew. It repeats up to three rounds.

.. code-block:: text

   round 1: 2 endpoints under 5 ps
     u_decoder.g_row[0].read_record[46]$_DFF_P_/SI   hold -1.0 ps, setup +634.6 ps: hold_routed47362
     u_decoder.g_lane[16].u_lane.signs[3]$_DFF_P_/SI hold +1.7 ps, setup +643.6 ps: hold_routed47363
   round 2: 0 endpoints under 5 ps
   delay buffers added: 2; endpoints still under 5 ps: 0, worst none

The step took about a minute, the second detailed route 27 seconds, and the
router left no marker. The final report:

.. code-block:: text

   scene         setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   slow                7.4          0.0        0       12.9          0.0        0
   fast              189.1          0.0        0        5.8          0.0        0
   shift_slow        177.4          0.0        0       12.9          0.0        0
   shift_fast        523.6          0.0        0        5.7          0.0        0

Worst paths by group (``make path-report`` with the reading order fixed as
described below, ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - (a) grant loop
     - +210.2
     - +142.1
     - +515.3
     - +40.8
   * - (b) write-back
     - +61.4
     - +12.9
     - +458.0
     - +7.5
   * - (c) SRAM reads
     - +41.5
     - +75.1
     - +281.4
     - +108.8
   * - (d) ports
     - +38.5
     - +30.6
     - +186.0
     - +6.5
   * - (e) other register to register
     - +7.4
     - +18.3
     - +390.6
     - +6.8

The worst setup path is in the combiner's window drain:

.. code-block:: text

   +7.4  u_combiner.window_head[1]$_SDFFE_PP0P_/QN -> u_combiner.bus_addr[15]$_DFFE_PP_/D
         stages: 64.1 _256285_ (OA33x2_L); 59.7 _203862_ (OA332x1_L); 55.6 window_head[1] (SDFHx1_SL)

The path report first read the constraints before the parasitics, so its
port budgets counted from a clock arrival without wires, and it gave
+3.6 ps for the worst port path at FF. It now reads the constraints again
once the parasitics are in, as the final report does, and gives +6.5 ps;
the final report gives +5.7 ps.

This is the layout that the whole run signoff-6 rebuilds from a clean
clone, since the flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - route-10
   * - hold WNS FF, func / shift (final report)
     - +5.8 / +5.7 ps
     - -0.9 / -1.0 ps
   * - setup WNS SS
     - +7.4 ps
     - +7.4 ps
   * - hold buffers
     - 17,213
     - 17,211
   * - router markers
     - 0
     - 0
