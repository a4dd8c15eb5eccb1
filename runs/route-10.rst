route-10: reset arcs bounded
============================

The flow of commit bb6e3a9 in the working checkout, 8 threads: route-9's
flow with the raw-reset arcs bounded in both modes' constraints
(``set_max_delay`` from ``rst_n`` to ``s_llr_tready``, ``desc_ready`` and
``m_dec_tvalid``, and from ``presetn`` to ``pready``). Before the bound, a
timer session on route-9's database read the ``m_dec_tvalid`` arc 66 ps
over the port's budget of 473 ps. Synthesis and repair now see the arcs,
and the path report lists them:

.. code-block:: text

   reset arcs, setup (arrival at the port and slack against its bound)
     func  rst_n   -> s_llr_tready arrival   261.7  slack   +181.3
     func  rst_n   -> desc_ready   arrival   339.8  slack   +103.2
     func  rst_n   -> m_dec_tvalid arrival   328.7  slack   +114.3
     func  presetn -> pready       arrival   134.5  slack  +5335.5

The change moved every later stage. Setup at SS fell from +23.3 to
+7.4 ps, on a combiner path (``window_head[1]`` to ``bus_addr[15]``), and
hold at FF failed in the final report:

.. code-block:: text

   scene         setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   slow                7.4          0.0        0       12.9          0.0        0
   fast              189.1          0.0        0       -0.9         -0.9        1
   shift_fast        523.6          0.0        0       -1.0         -1.0        1

The failing endpoints are scan inputs fed from the ``scan_in`` ports
through a slew buffer (``scan_in[1]`` to ``g_row[0].read_record[46]/SI``,
-3.1 ps in the path report). Repair had left them 8 ps over the margin on
estimated wires, and detailed routing took more than that. The cause is the
margin's reach, not the constraint, so the fix went into a step after
detailed routing (route-11, route-12). Global route: 181 tracks over after
repair, mostly M6, and the router left no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-9
   * - setup WNS SS / FF (final report)
     - +7.4 / +189.1 ps
     - +23.3 / +216.3 ps
   * - hold WNS SS / FF
     - +12.9 / -0.9 ps
     - +14.3 / +2.4 ps
   * - hold buffers
     - 17,211
     - 15,927
   * - cells after routing
     - 181,977 (SLVT 5.6%)
     - 179,403 logic cells (SLVT 5.3%)
   * - global-route overflow after repair
     - 181 tracks
     - 231 tracks
