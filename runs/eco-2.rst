eco-2: the fairness rule on route-8
===================================

The ECO stage (``make eco``, commit ea90734) put the ECO revision's RTL
into route-8, the base layout with the load-priority flip-flop. The grants
of the base already read the flag, so the patched synthesis differs from
the base's at one register input, the flag's data pin, and has two new
registers, the refusal count.

.. code-block:: text

   changed endpoints: 1
   new registers: 2
   new cells: 15
   pins reconnected: 1
     u_bank_arbiter.u_load_priority/D -> new eco_net13
   check with a second draw: 157628 endpoints, 0 differ from the patched netlist, 0 missing

The two count registers are clocked from ``clknet_leaf_116_clk``, whose
buffer is 1.0 um away, and join chain 11 as scan registers (SDFHx1, the
twin that the base's scan swap uses). In eco-1 they were plain registers
behind a multiplexer, which the project's targets check reported as
registers without scan. The stage's first run here left them so and failed
that check in ``scan:chains`` and ``scan:synchronizers``. The stage was
changed and run again; its figures follow.

.. list-table::
   :header-rows: 1

   * - figure
     - route-8 (base)
     - eco-2
   * - setup WNS, slow / fast (flow)
     - +23.2 / +207.0 ps
     - +23.2 / +207.0 ps
   * - hold WNS, slow / fast (flow)
     - +15.8 / +5.4 ps
     - +15.8 / +5.4 ps
   * - shift mode setup, slow
     - +232.2 ps
     - +140.5 ps
   * - grant loop, setup at SS / hold at FF (``make grant-loop``)
     - +92.7 / +36.9 ps
     - +46.1 / +40.9 ps
   * - cells added / moved / removed
     -
     - 15 / 0 / 0 (budget 300)
   * - nets routed again, router markers
     -
     - 37, 0
   * - spine free area
     - 1,073.1 um2
     - 1,071.2 um2
   * - chain 11 length
     - 2,563
     - 2,565

The grant loop loses 46.6 ps because ``refused`` reads the load's request
flops, which also drive the win term, and their output nets now carry the
count's logic too. The worst path runs from ``u_load_unit.pending[1]`` to
``u_combiner.g_bank[1].entry0_data[31]``. No repair ran in the stage, and
none was needed.

On the ECO layout the project's checks passed: the targets check (19 of
19), scan shift through all 16 chains and the reset from X, each with its
fault copy failing. The mutation check on the ECO RTL (run ``so_eco_func``)
caught 26 of 30 and 17 of 20. The sign-off command's run on this layout is
signoff-4 (ECO).
