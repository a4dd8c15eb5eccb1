route-9: port buffers put back after repair
===========================================

RTL of commit edbaa2c with the flow of commit b73cb17: route-8 with one
new step after the last repair at global route (``flow/port_buffers.tcl``).
Signoff-4 had failed the port-buffer check on route-8 at ``desc_data[9]``
and ``s_llr_tvalid``, whose buffers timing repair had taken away (see
signoff-4). The step gave three ports a buffer of their own:

.. code-block:: text

   port buffers: desc_data[9] had no buffer of its own
   port buffers: s_llr_tvalid had no buffer of its own
   port buffers: test_mode had no buffer of its own
   port buffers: 3 added

Everything up to global routing is as in route-8, and so are the hold
buffers (15,927 by the same classes). This is the base layout of the whole
sign-off run signoff-5, built there from a clean clone. The listings of
``make path-report`` and ``make congestion-report`` are in
``runs/route-9-paths.txt``.

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - (a) grant loop to the 16 bank macros
     - +210.1
     - +111.5
     - +523.5
     - +24.2
   * - (b) write-back: shifter, lane stages 4 to 6, APP writes
     - +51.3
     - +20.3
     - +457.3
     - +2.4
   * - (c) SRAM reads
     - +59.5
     - +95.7
     - +329.1
     - +130.9
   * - (d) ports
     - +43.6
     - +26.8
     - +210.5
     - +4.0
   * - (e) other register to register
     - +23.3
     - +14.3
     - +411.6
     - +4.4

The worst hold path at FF moved from a scan input (+5.4 ps on route-8) to
an unbuffered scan hop between two lanes, which the new routing left at
+2.4 ps:

.. code-block:: text

   (b) func and shift hold, fast  +2.4  u_decoder.g_lane[37].u_lane.sign_parity
                                        -> u_decoder.g_lane[38].u_lane.final_size_min2[4]/SI
                                  stages: 37.3 sign_parity (SDFHx1_R); 0.1 net

This is the scan class's margin of 8 ps less the drift of detailed
routing. Global-route congestion is route-8's (318 tracks over at the
last table, 231 after repair, no change from the three buffers), and the
router left no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-8
   * - setup WNS, slow / fast (flow)
     - +23.3 / +216.3 ps
     - +23.2 / +207.0 ps
   * - hold WNS, slow / fast (flow)
     - +14.3 / +2.4 ps
     - +15.8 / +5.4 ps
   * - clock insertion, mean / latest
     - 373.6 / 421.5 ps
     - 374.1 / 422.7 ps
   * - grant loop slack at SS (ECO reserve report)
     - 97.6 ps
     - 92.7 ps
   * - logic cells
     - 179,403
     - 179,400

The ECO stage on route-9 (in signoff-5's build) gave what eco-2 gave on
route-8: 15 cells added, none moved, 37 nets routed again, no router
marker, timing as the base, and the grant loop at 47.2 ps at SS.
