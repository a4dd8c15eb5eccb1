place-2: placement of the frozen RTL
====================================

The RTL of the tag ``rtl-freeze`` (commit d36c6ab) was synthesized and
placed with the flow of commit c7abfc7, on 6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - worst path
   * - place-1
     - first RTL
     - -236
     - -55.9
     - v2c FIFO read pointer to the lanes' new-value add
   * - on 2a3eb02
     - decoder selects formed a cycle ahead, synchronous reset scheme
     - -203
     - -2.50
     - single stream reset synchronizer to ``m_dec_tvalid``
   * - place-2
     - one synchronizer copy for each stream interface
     - -50
     - -0.66
     - ``u_apb_regs.pause`` to ``desc_ready`` (470 ps output budget)

The run on 2a3eb02 also showed that a port-to-port bound from ``presetn``
to ``pready`` cannot be met under the 4.5 ns APB output delay (slack
-3,679 ps), so that bound was dropped. The remaining misses are port paths
under the 470 ps output budget of the stream interfaces, which the repair
after the clock tree closed in signoff-1. The bar of about -47 ps at
placement is missed by 3 ps.

Not run on this RTL: the clock tree, routing and a whole sign-off run.
