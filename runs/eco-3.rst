eco-3: the ECO revision's parasitics
====================================

In signoff-5's ECO run, the parasitics check failed at every corner on 7 of
184,670 loaded nets, all of them nets of the two refusal-count registers
that the ECO stage adds (their clock leaf, scan enable, data, scan input and
outputs):

.. code-block:: text

   fail SS: 7 of 184670 loaded nets have no or partial parasitics (unrouted or open?):
            _019087_, clknet_leaf_116_clk, eco_net1, eco_net14, eco_net15 and 2 more

The routed DEF had their wires and the SPEF a full RC network for each, so
the wires were not at fault. The names were. The base's database keeps bus
brackets escaped (``u_combiner.g_bank\[5\].entry1_addr\[0\]$_DFFE_PP_``),
while the ECO stage created its registers with bare brackets
(``u_bank_arbiter.refusals[0]$_SDFF_PP0_``). Written out and read back, the
SPEF's name for those registers no longer matched the instance that the
timer looks up, so every pin of theirs lost its parasitics. The ECO stage
now escapes the brackets of every cell and net it creates (commit ee8ac39).

The ECO stage was run again in the working checkout on route-10's base
(18 cells added, none moved, 42 nets routed again), and the parasitics
check alone on it (``signoff run signoff/cobourg_ldpc_eco.toml --only
parasitics -j 2``, folder ``so_ecopar``):

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 1579 s
           fail pending/*: nothing fails under the pending row cobourg_ldpc_eco:parasitics: remove the row

All three corners passed. The one failed item is the pending row, which
was still in the checkout when the run began and was removed at commit
06ff69d, before the whole run signoff-6.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-3
     - signoff-5 ECO run
   * - nets without full parasitics, each corner
     - 0
     - 7 of 184,670
   * - ECO cells added / moved
     - 18 / 0
     - 15 / 0
