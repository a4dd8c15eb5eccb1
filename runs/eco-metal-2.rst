eco-metal-2: the metal-only ECO after the spare flip-flops' clock change
=========================================================================

The ``spares`` line changed the field while eco-metal-1 ran: its spare
flip-flops now come off the clock net for the tree and go back on the leaf
of the nearest free-clock register after it. We merged it (975a99e) and
rebuilt the base from synthesis at 4 threads. It came out as spares-1
reports it, setup +23.1 ps at SS, hold +6.4 ps at FF and 2,167 hold buffers.
The edit list, the mapping and the stage then ran unchanged (commit
43fcd4c), and the stage found the field by name and query as before.

The mapping gave the same 15 gates in 7 levels, equal to the edit list on
all 524,288 combinations of its 19 leaves. The stage took 18 spares of the
grant clusters 1 to 3, the two refusal flops from ``spare_grant_2`` on
``clknet_leaf_427_clk`` 2.9 um from the centre of the cone's fixed ends:

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - implements
   * - ``spare_grant_2_37``, ``spare_grant_2_36``
     - SDFHx1
     - ``refusals[0]``, ``refusals[1]``
   * - ``spare_grant_1_10``, ``spare_grant_1_20``
     - NOR2x1, AOI21x1
     - ``eco__194978_`` (OR2), ``eco__194979_`` (OA21)
   * - ``spare_grant_3_29``, ``spare_grant_2_27``
     - AO22x1
     - ``eco__232459_`` with ``eco__232460_``, ``eco__194980_`` with ``eco__194981_``
   * - ``spare_grant_2_8``, ``spare_grant_1_21``
     - NOR2x1, AOI21x1
     - ``eco__232461_`` (AND3), with part of ``eco__232493_`` (OA332)
   * - ``spare_grant_3_12``, ``spare_grant_3_11``, ``spare_grant_3_28``, ``spare_grant_1_11``
     - NOR2x1, NOR2x1, AO22x1, NOR2x1
     - ``eco__232492_`` (OR2) and the rest of ``eco__232493_``
   * - ``spare_grant_1_9``, ``spare_grant_1_13``, ``spare_grant_1_35``
     - NOR2x1, INVx2, BUFx4
     - ``eco__248187_`` (NOR2, the flag's next state), its inversion, and the buffer for the flag 125.5 um away
   * - ``spare_grant_1_26``, ``spare_grant_2_23``, ``spare_grant_2_15``
     - OAI21x1, AOI21x1, INVx2
     - ``eco__248214_`` (AO21) and ``eco__248194_`` (AOI21), the count's next states, and an inversion of ``refusals[0]``

It routed 47 nets again (16 new, 19 existing nets tapped, 10 tie nets, and
the two flops' scan outputs) on M2 to M7, and the router rewired two
neighbours besides (``_041594_``, ``_042875_``). No cell was added, moved,
resized or removed.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - all layers (``eco``)
     - metal only (``eco_metal``)
   * - grant loop, setup at SS
     - +107.0 ps
     - +73.7 ps
     - +105.9 ps
   * - grant loop, hold at FF
     - +43.4 ps
     - +43.9 ps
     - +43.5 ps
   * - rule ends, setup at SS
     - no path
     - +94.5 ps
     - +163.5 ps
   * - rule ends, hold at FF
     - no path
     - +49.1 ps
     - +73.6 ps
   * - cells added / moved / removed
     -
     - 17 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted (frozen check)
     -
     -
     - 49

The loop's worst path runs from the flag to ``u_combiner.g_bank[7]`` in the
base and in the metal-only ECO, and from ``u_load_unit.pending[7]`` with
the all-layer stage. The rule ends' worst setup path ends at the flag,
through ``spare_grant_2_27``, ``spare_grant_2_8``, ``spare_grant_1_21``,
``spare_grant_1_11``, ``spare_grant_1_9`` and the buffer
``spare_grant_1_35``. The worst hold path ends at ``spare_grant_2_36``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       7 of 7 items passed, 296 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 49
   scan shift PASS: 16 chains, 256 bits each after the chain length; the fault copy fails
   reset from X PASS: 6 outputs; the fault copy fails
   make check-targets (ECO DEF, SPARES_TAKEN): 25 passed, 0 failed
   make eco-metal-selftest: the copy with a moved spare stops on the cell check

As in eco-metal-1, the ECO had no whole sign-off run, no views and no power
or IR check.
