eco-metal-1: the ECO revision on the spare field
================================================

We built the ECO revision as a metal-only change on the base's spare cells
(``make eco-metal``), on a base laid out with the spare field of the
``spares`` line at c08c28f (synthesis copied from the spare build, then
``make gds`` at 4 threads). The edit list of ``scripts/eco_patch.py`` is the
one the all-layer stage uses: 15 gates of the synthesized library and the
two refusal flops, ending at the flag's data input.

``scripts/eco_spare_map.py`` re-expresses those gates with the spare kinds
of ``flow/spare_cells.txt``. Each gate's function is taken from its name
(OA332, AO21 and so on) and checked against Liberty on all its input
combinations, and the mapped cone is checked against the edit list on all
combinations of its leaves:

.. code-block:: text

   existing nets read by the edit list: 19, 19 of them with nets of the opposite value; one leaf for a value and its complement
   cone: 19 leaves (17 existing nets, 2 register outputs), 25 two-input AND nodes, 3 roots
   mapped: 15 gates (AO22x1 3, AOI21x1 3, INVx2 2, NOR2x1 6, OAI21x1 1), 2 registers on SDFHx1, at most 7 gate levels
   check: all 3 roots equal the edit list's on all 524288 combinations of the 19 leaves

The stage (``flow/eco_metal.tcl``) then took 18 spares, all SLVT cells of
the grant clusters: the two refusal flops from ``spare_grant_3`` on
``clknet_leaf_128_clk``, the 15 gates from clusters 1 to 3, and one BUFx4
for the flag's data input. It freed 41 tied inputs, moved the flag's data
input off its tie cell and routed 46 nets again:

.. code-block:: text

   nets routed again: 46
     register outputs, in the scan chain (2): spare_grant_3_36_scan spare_grant_3_37_scan
     new nets (16): eco_net2 eco_net4 eco_net13 eco_net15 eco_net15_far eco_net17 eco_spare1 ...
     tie nets that lost pins (10): net1 spare_grant_1_low1 spare_grant_1_low2 spare_grant_2_low0 ...
     existing nets tapped (18): _014631_ _014634_ _014635_ _041404_ _041408_ _042299_ _042301_ ...
   cells added, moved, resized or removed: 0 of 511778
   layers of the changed wiring (shapes): {M1-M2 vias} 252, {M2 wires} 345, {M2-M3 vias} 307, {M3 wires} 246,
     {M3-M4 vias} 113, {M4 wires} 108, {M4-M5 vias} 77, {M5 wires} 103, {M5-M6 vias} 41, {M6 wires} 45,
     {M6-M7 vias} 49, {M7 wires} 39

The router left no violation. Besides the 46 nets, it rewired three
neighbours whose connections did not change (``_042084_``, ``_112413_``,
``_131015_``), so the frozen check counts 49 rerouted nets.

Two trials
----------

The first trial mapped the edit list as it stands, 23 spare gates in 9
levels, and pulled every gate towards its taps with the same weight. It met
setup, but the grant loop lost 43.9 ps at SS (+119.4 to +75.5 ps), on the
path from ``u_load_unit.pending[7]``. The cone read both that flop's output
and the output of the inverter behind it, and a spare AOI21 18 um away in
the spine tapped both:

.. code-block:: text

                                  base                eco_metal, first trial
   pending[7]/QN (SDFHx1_R)       0.66 fF  86.1 ps    4.61 fF  120.8 ps
   _151430_/Y (INVx1_SL)          3.38 fF  25.7 ps    7.09 fF   54.5 ps

The edit list's rule now also writes, for each existing net that the edits
read, the layout nets of the opposite value, and the mapping takes a net and
its opposites as one leaf that can be read in either polarity. Each load
request is then tapped once, and the cone shrinks to 15 gates in 7 levels.
Where a leaf has several nets, the stage taps the one whose driver has the
most setup slack in the base, less 1 ps a micron of new wire, and a tap
pulls its gate harder the less slack its net has.

The flag ``u_bank_arbiter.u_load_priority`` stands at (63.8, 221.1) um,
145 um from the spare NOR2 that computes its next state. Driven by that
NOR2x1 alone, its data net carried 20.9 fF with 221 ps of slew and the rule
ends had +56.3 ps. A new net that reaches a pin more than 60 um from its
gate now takes the nearest free spare buffer, which drives the far pins.

Timing
------

From ``make grant-loop GRANT_LOOP_VARIANT=...`` (one corner a session,
flow extraction), the all-layer stage (``make eco``) run on the same base
for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - all layers (``eco``)
     - metal only, first trial
     - metal only (``eco_metal``)
   * - grant loop, setup at SS
     - +119.4 ps
     - +96.4 ps
     - +75.5 ps
     - +119.0 ps
   * - grant loop, hold at FF
     - +40.8 ps
     - +40.9 ps
     - +41.0 ps
     - +40.9 ps
   * - rule ends, setup at SS
     - no path
     - +141.2 ps
     - +64.9 ps
     - +108.1 ps
   * - rule ends, hold at FF
     - no path
     - +49.4 ps
     - +85.9 ps
     - +71.5 ps
   * - cells added / moved / removed
     -
     - 17 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - spares taken
     -
     -
     - 25
     - 18
   * - design setup / hold, flow
     - +23.3 / +6.1 ps
     - +23.3 / +6.1 ps
     - +23.3 / +6.1 ps
     - +23.3 / +6.1 ps

The rule ends are the data pins of the arbiter's flops and of the spare
flops that the ECO report names, timed from the loop's start registers; all
three are reached. Their worst setup path ends at the flag and runs through
``spare_grant_2_27``, ``spare_grant_2_8``, ``spare_grant_1_21``,
``spare_grant_2_11``, ``spare_grant_2_12`` and the buffer
``spare_grant_2_34``. The worst hold path ends at ``spare_grant_3_37``.
Release 1.1's all-layer ECO on route-14 had +139.1 ps on the loop and
+158.5 ps on the rule ends; its base is not this one, whose loop has
+119.4 ps before any change. No hold fix was needed.

Checks
------

.. code-block:: text

   signoff run signoff/cobourg_ldpc_eco.toml --only frozen,equiv -D build=build/flow -j 2
   PASS  equiv        6 of 6 items passed, 218 s
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 295 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 49

   make scan-shift (ECO netlist)      scan shift PASS: 16 chains, 256 bits each after the chain length; the fault copy fails
   make netlist-reset (ECO netlist)   reset from X PASS: 6 outputs; the fault copy fails
   make check-targets (ECO DEF)       25 passed, 0 failed (spares:taken 18)
   make eco-spare-map                 the copy with a bypassed gate fails: 3 of 3 roots differ
   make eco-metal-selftest            the copy with a moved spare stops on the cell check

equiv compared the routed netlist with the synthesis of the patched RTL:
38,519 registers' next states and 2,824 macro inputs proved equal. frozen
held ports, pins, pin order, outline, clock tree, placement and the base
layers. The targets check fails on the ECO's DEF without the ECO report
(spares:ties and spares:outputs on the taken spares) and with one taken
spare left out of it.

On the first spare base (``spares`` at fde9b74) the first trial's stage
passed frozen 7 of 7 and equiv 6 of 6 as well, with 58 rerouted nets, and
left the loop at +68.6 ps against the base's +68.9 ps.

Not run
-------

``make equiv`` proves the placed base against the RTL and does not apply to
the ECO, whose proof is the sign-off command's equiv above. The ECO had no
whole sign-off run, no views and no power or IR check. The bench is RTL
level and did not change.
