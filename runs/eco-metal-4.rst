eco-metal-4: the metal-only ECO on the field as reviewed
========================================================

The ``spares`` line put its spare cells back to PLACED after their
legalization (bac9248) and tidied its floorplan check (ce675b8). We merged
it and rebuilt the base from synthesis at 4 threads. The base came out as
spares-2 reports it, setup +26.6 ps at SS, hold +6.7 ps at FF and 1,637
hold buffers. The mapping, the stage and the checks ran unchanged.

The mapping gave 14 gates in 6 levels (AO22x1 4, NOR2x1 4, OR2x2 3,
AOI21x1 2, INVx2 1), equal to the edit list on all 524,288 combinations of
its 19 leaves. The stage took 17 spares:

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - implements
   * - ``spare_grant_1_1``, ``spare_grant_1_0``
     - SDFHx1
     - ``refusals[0]``, ``refusals[1]``, on ``clknet_leaf_620_clk``
   * - ``spare_grant_1_45``
     - AO22x1
     - ``eco__194978_`` (OR2) with ``eco__194979_`` (OA21)
   * - ``spare_grant_2_45``, ``spare_grant_2_47``
     - AO22x1
     - ``eco__232459_`` with ``eco__232460_``, ``eco__194980_`` with ``eco__194981_``
   * - ``spare_grant_2_44``, ``spare_grant_1_44``
     - OR2x2
     - ``eco__232461_`` (AND3)
   * - ``spare_grant_2_22``, ``spare_grant_2_23``, ``spare_grant_3_45``, ``spare_grant_1_29``
     - NOR2x1, NOR2x1, AO22x1, AOI21x1
     - ``eco__232492_`` (OR2) and ``eco__232493_`` (OA332)
   * - ``spare_grant_1_27``, ``spare_grant_1_50``
     - NOR2x1, BUFx4
     - ``eco__248187_`` (NOR2, the flag's next state) and the buffer for the flag 127.3 um away
   * - ``spare_grant_1_9``, ``spare_grant_1_25``, ``spare_grant_1_43``
     - INVx2, NOR2x1, OR2x2
     - ``eco__248214_`` (AO21), the next state of ``refusals[0]``
   * - ``spare_grant_1_30``
     - AOI21x1
     - ``eco__248194_`` (AOI21), the next state of ``refusals[1]``

It freed 40 tied inputs, moved the flag's data input off its tie cell and
routed 47 nets again (15 new, 18 existing nets tapped, 12 tie nets and the
two flops' scan outputs). The changed wiring lies on M2 to M7, with
M1-M2 vias at the pins, and no other net was rewired.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - all layers (``eco``)
     - metal only (``eco_metal``)
   * - grant loop, setup at SS
     - +118.9 ps
     - +79.7 ps
     - +116.1 ps
   * - grant loop, hold at FF
     - +18.5 ps
     - +18.5 ps
     - +18.7 ps
   * - rule ends, setup at SS
     - no path
     - +151.1 ps
     - +198.8 ps
   * - rule ends, hold at FF
     - no path
     - +36.8 ps
     - +68.7 ps
   * - cells added / moved / removed
     -
     - 17 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted (frozen check)
     -
     -
     - 47

The loop's worst path runs from the flag to ``u_combiner.g_bank[6]`` in the
metal-only ECO and to ``g_bank[4]`` in the base. The rule ends' worst setup
path ends at the flag, through ``spare_grant_2_47``, ``spare_grant_2_44``,
``spare_grant_1_44``, ``spare_grant_1_29``, ``spare_grant_1_27`` and the
buffer ``spare_grant_1_50``. The worst hold path ends at
``spare_grant_1_0``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 258 s
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 353 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47
   scan shift PASS: 16 chains, 256 bits each after the chain length; the fault copy fails
   reset from X PASS: 6 outputs; the fault copy fails
   make check-targets (ECO DEF, SPARES_TAKEN): 25 passed, 0 failed (spares:taken 17)
   make eco-spare-map: the copy with a bypassed gate fails
   make eco-metal-selftest: the copy with a moved spare stops on the cell check

``make fast-eco`` built the 1.15 GHz grade's base with the same field
(setup +23.0 ps at SS, hold +6.1 ps at FF in the flow, 1,775 hold buffers)
and ran the same stage on it as a flow check. Its edit list mapped to 12
gates in 6 levels, equal on all 524,288 combinations, and the stage took 15
spares (the flops ``spare_grant_1_0`` and ``spare_grant_1_1`` on
``clknet_leaf_353_clk``, 12 gates and a BUFx4 for the flag 85.0 um away),
changed no cell and routed 43 nets again. At 869 ps the grant loop has
+103.4 ps at SS and +24.1 ps at FF in the base and +107.9 ps and +24.4 ps
with the ECO, whose rule ends have +206.3 ps and +50.8 ps. The grade's ECO
had no sign-off check, and the all-layer stage was not run on it.

The ECO had no whole sign-off run, no views and no power or IR check.
