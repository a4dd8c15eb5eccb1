eco-metal-3: the metal-only ECO on the revised spare field
==========================================================

The ``spares`` line replaced its field with the reviewed plan (d7ea2ec):
grant clusters of 42 gates with AND2 and OR2 among them, two RVT hold
buffers and two flops, three at the load grants and one beside the
load-priority flag, regional clusters of 21 gates and 2 flops, one tie low
cell for every 8 inputs, the spare gates and flops LOCKED in place, and
the spare flops dont_touch once they hang on their leaf. We merged it and rebuilt the base from synthesis
at 4 threads. The base meets setup by +43.2 ps at SS and hold by +6.6 ps at
FF in the flow, with 1,670 hold buffers.

The mapping and the stage found the new kinds and clusters by themselves.
The mapping took OR2 where it saves an inverter:

.. code-block:: text

   mapped: 14 gates (AO22x1 4, AOI21x1 2, INVx2 1, NOR2x1 4, OR2x2 3), 2 registers on SDFHx1, at most 6 gate levels
   check: all 3 roots equal the edit list's on all 524288 combinations of the 19 leaves

The stage now also requires the spare flops to run on the clock of the
reconnected flag (``clk``), since the field's APB cluster has its flops on
``pclk``. It took 17 spares of the grant clusters 1 to 3: the two refusal
flops ``spare_grant_2_0`` and ``spare_grant_2_1`` on ``clknet_leaf_620_clk``,
14 gates and the BUFx4 ``spare_grant_1_52`` for the flag, 130.7 um from
the gate that computes its next state. The flag's own cluster
(``spare_grant_0``) took nothing, because that gate reads two nets of the
spine. The stage freed 40 tied inputs and routed 48 nets again on M2 to M7,
and the router rewired two neighbours besides (``_099869_``,
``_100517_``).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - all layers (``eco``)
     - metal only (``eco_metal``)
   * - grant loop, setup at SS
     - +127.9 ps
     - +82.1 ps
     - +127.6 ps
   * - grant loop, hold at FF
     - +23.1 ps
     - +27.1 ps
     - +23.3 ps
   * - rule ends, setup at SS
     - no path
     - +81.9 ps
     - +188.3 ps
   * - rule ends, hold at FF
     - no path
     - +48.9 ps
     - +82.4 ps
   * - cells added / moved / removed
     -
     - 17 / 0 / 0
     - 0 / 0 / 0
   * - nets rerouted (frozen check)
     -
     -
     - 50

The rule ends' worst setup path ends at the flag, through
``spare_grant_2_47``, ``spare_grant_2_44``, ``spare_grant_1_43``,
``spare_grant_1_31``, ``spare_grant_1_22`` and the buffer
``spare_grant_1_52``. The worst hold path ends at ``spare_grant_2_1``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 227 s
   PASS  frozen       7 of 7 items passed, 335 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 50
   scan shift PASS: 16 chains, 256 bits each after the chain length; the fault copy fails
   reset from X PASS: 6 outputs; the fault copy fails
   make check-targets (ECO DEF, SPARES_TAKEN): 25 passed, 0 failed (spares:taken 17)

``make eco-metal-selftest`` failed at first on this field, before the
stage's check ran. The fault copy moved a taken spare, and the database
refuses to move a LOCKED instance (ODB-0359), so the copy now sets the
spare PLACED before it moves it.

1.15 GHz grade
--------------

``make fast-eco`` built the grade's base at 869 ps with the same field
(setup +29.7 ps at SS, hold +6.2 ps at FF in the flow, 2,012 hold buffers)
and ran the same stage on it, as a check of the flow alone. The grade's
patched netlist mapped to 12 gates in 6 levels, equal to its edit list on
all 524,288 combinations, and the stage took 15 spares (the flops
``spare_grant_2_0`` and ``spare_grant_2_1`` on ``clknet_leaf_445_clk``,
12 gates and a BUFx4 for the flag) with 0 cells changed and 43 nets routed
again.

.. list-table::
   :header-rows: 1

   * - figure, 869 ps
     - base
     - metal only
   * - grant loop, setup at SS / hold at FF
     - +106.7 / +28.5 ps
     - +106.2 / +28.3 ps
   * - rule ends, setup at SS / hold at FF
     - no path
     - +213.1 / +61.7 ps

The grade's ECO had no sign-off check, and the all-layer stage was not run
on it.
