signoff-7: whole sign-off of route-13 and its ECO
=================================================

A clean clone of commit 3d8570d beside the working checkout, so that the
locked limits were there and the lock check ran, with build/ on an empty
folder under /var/cache, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4``
from 07:16. ``signoff-build`` (synthesis, the base layout, the ECO stage and
both revisions' views) took 9 minutes and gave the same DEFs as route-13
and its ECO in the working checkout. The base's sign-off command with
``--record`` then took 6,391 s, followed by the project's own checks, and
the ECO revision's sign-off command and its own checks after it.

Base revision
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 2431 s
   PASS  power        4 of 4 items passed, 2704 s
   PASS  gatesim      24 of 24 items passed, 3706 s
   PASS  ir           2 of 2 items passed, 3708 s
   PASS  sdc          23 of 23 items passed, 3782 s
   PASS  routing      6 of 6 items passed, 4942 s
   PASS  drc          3 of 3 items passed, 6245 s
   OPEN  mutants      1 of 2 items passed, 6391 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN cobourg_ldpc (not signed off): 27 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutation bar, which stands under its pending
row: survivors 4, 6, 11, 12 and 29, as in mutants-5 and mutants-6, with
17 of 20 in control logic. The goals now include the corrected aspect goal
(1.591, inside 1.58 to 1.62). The lock check passed for the first time in a
whole run. ``runs/signoff.csv`` comes from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7 (route-13)
     - signoff-5 (route-9)
   * - setup slack, worst (func, SS)
     - +48.0 ps (a combining macro's read data into a combiner entry)
     - +29.8 ps
   * - hold slack, worst (FF, both modes)
     - +5.6 ps (a scan hop between two lane registers)
     - +0.9 ps
   * - IR drop, VDD / VSS
     - 1.67% / 1.69%
     - 1.51% / 1.70%
   * - power on the workload (macros)
     - 183.0 mW (136.1 mW)
     - 182.8 mW (136.1 mW)
   * - clock latency, skew (clk, SS)
     - 358 ps, 60 ps
     - 352 ps, 58 ps
   * - DRC in the judged rules, router markers
     - 0, 0 (120,058 stock markers not judged)
     - 0, 0 (120,314)
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - cells by the command, synthesis, placed
     - 144,578, 144,935, 179,859
     - 143,501, 143,773, 179,403
   * - die (width x height, area, aspect)
     - 425.572 x 267.483 um, 113,833 um2, 1.591
     - 425.2 x 267.25 um, 113,635 um2, 1.591

The hold margin that signoff-5 left (+0.9 ps) is now +5.6 ps, from the step
after detailed routing that gives each endpoint under 5 ps a delay buffer
(two in this layout). The three bounded reset arcs have +141.1 ps or more at
SS in route-13's path report; the constraint audits (sdc, constrained,
exceptions) pass with them.

The project's own checks after the command passed: the targets check (19
of 19, SLVT 5.6%, outline 425.6 x 267.5 um at 1.591), scan shift through
all 16 chains and the reset from X, each with its fault copy failing:

.. code-block:: text

   scan shift PASS: 16 chains, 256 bits each after the chain length
   scan shift: the netlist passes and the fault copy fails
   reset from X PASS: 6 outputs
   reset from X: the netlist passes and the fault copy fails

ECO revision
------------

The ECO revision's sign-off command started on the same build at 09:17,
once the base's own checks had passed, and ended at 10:56:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 815 s
   ERROR mutants      0 of 1 items passed, 1973 s
           error run: with no mutant on, run test=rmw_win of cobourg_ldpc_tb does not pass on the
           RTL as Yosys reads it: BENCH FAIL, after: ERROR 5598.300 ns, cycle 5937: rmw_win: no
           probe in the arbiter, the run needs tb/rmw_win_probe.sv
   PASS  parasitics   3 of 3 items passed, 2061 s
   PASS  slack        36 of 36 items passed, 2076 s
   PASS  routing      6 of 6 items passed, 5256 s
   PASS  drc          3 of 3 items passed, 5940 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL cobourg_ldpc_eco (not signed off): 28 passed; failed: mutants;
     not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the mutation check, which could not start its
mutants. The parasitics check, which failed in signoff-5, passed at every
corner. The ECO stage added 17 cells and moved none, and the frozen check
found no change to ports, pins, pin order, outline, clock tree or
placement.

The mutation check runs every bench run, the extra bench's included, on a
flattened copy of the design. The run ``rmw_win`` (eco-bench-4) needs its
counter bound into the arbiter, which a flattened copy does not have, and
it failed there on purpose. That failure was a fault of the bench, not of
the design: eco-bench-4 had run the coverage check, where the hierarchy is
kept, but not the mutation check. Commit f5e6ec8 lets the run check sums and
packets without the counter where it cannot bind, and say so, while the
coverage check's run still requires the meetings to be counted. The whole
run was not repeated. The function checks of the ECO revision at that
commit are run fn8, in which the mutation check passed both bars.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, signoff-7
     - base, signoff-7
   * - setup slack, worst (func, SS)
     - +48.1 ps
     - +48.0 ps
   * - hold slack, worst (FF)
     - +5.6 ps
     - +5.6 ps
   * - IR drop, VDD / VSS
     - 1.67% / 1.69%
     - 1.67% / 1.69%
   * - power on the workload
     - 183.0 mW
     - 183.0 mW
   * - DRC judged, router markers
     - 0, 0 (120,060 stock markers not judged)
     - 0, 0
   * - coverage, lines / branches
     - 99.8% / 99.2%
     - 99.8% / 98.9%
   * - cells added and moved (at most 300)
     - 17 and 0
     -
   * - placed cells
     - 179,876
     - 179,859

The ECO's own checks passed after the command: the targets check (outline
425.6 x 267.5 um), scan shift through all 16 chains (chain 11 at 2,565) and
the reset from X, each with its fault copy failing. ``runs/signoff.csv``
holds both revisions' figures from this run.

Not run: ``signoff run ... --release`` on either revision, since neither
gave SIGNOFF PASS.
