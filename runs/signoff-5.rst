signoff-5: whole sign-off of route-9 and its ECO
================================================

A clean clone of commit b73cb17, with build/ on an empty folder, ran
``make clean-flow``, ``make signoff-build NUM_CORES=8`` (synthesis, the base
layout route-9 and its views, the ECO stage and the ECO's views, 11
minutes), ``make -k signoff-base SIGNOFF_JOBS=4`` (the sign-off command
with ``--record``, 109 minutes, then the project's own checks) and, after
it, ``make -k signoff-eco SIGNOFF_JOBS=4``. The two sign-off runs went one
after the other, since signoff-4 showed that they cannot share the machine.

Base revision
-------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2134 s
   PASS  slack        36 of 36 items passed, 2155 s
   PASS  ir           2 of 2 items passed, 3628 s
   PASS  routing      6 of 6 items passed, 4826 s
   PASS  drc          3 of 3 items passed, 6388 s
   OPEN  mutants      1 of 2 items passed, 6514 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals        3 of 4 items passed, 0 s
           error die_aspect: this run measured no figure width_um
   SIGNOFF OPEN cobourg_ldpc (not signed off): 25 passed; open: mutants, goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that ran passed but the two under their pending rows: the
mutation bar, short by survivor 12 in the base's constant win term, and
the locked die-aspect goal, whose formula names figures that the command
does not measure. The port-buffer check that failed in signoff-4 passes.
The lock check is not applicable in a clone without the locked limits
beside it. ``runs/signoff.csv`` comes from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (route-9)
     - signoff-4 (route-8)
   * - setup slack, worst (func, SS)
     - +29.8 ps
     - +28.6 ps
   * - hold slack, worst (FF, both modes)
     - +0.9 ps
     - +3.8 ps
   * - IR drop, VDD / VSS
     - 1.51% / 1.70%
     - 1.51% / 1.70%
   * - power on the workload (macros)
     - 182.8 mW (136.1 mW)
     - 182.8 mW
   * - clock latency, skew (clk, SS)
     - 352 ps, 58 ps
     - 353 ps, 61 ps
   * - DRC in the judged rules, router markers
     - 0, 0 (120,314 stock markers not judged)
     - 0, 0
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - cells by the command, synthesis, placed
     - 143,501, 143,773, 179,403
     - 143,501, 143,773, 179,400
   * - die
     - 425.2 x 267.25 um, 113,635 um2
     - the same

The worst hold path is the scan hop of route-9's record, at +0.9 ps in the
command's timing against +2.4 ps in the flow's final report. The scan
class's hold margin of 8 ps thus leaves about 1 ps after detailed routing
and sign-off's own timing. It is positive, but thin.

The project's own checks after the command passed: the targets check (19
of 19), scan shift through all 16 chains and the reset from X, each with
its fault copy failing.

ECO revision
------------

The ECO's sign-off command (``make -k signoff-eco SIGNOFF_JOBS=4``, with
the sources of commit b73cb17) started on the same build when the base's
had ended, and was still running at this landing, 45 minutes in. Its
checks so far:

.. code-block:: text

   PASS  size, structure, placement, grid, design, coverage, equiv
   PASS  frozen       7 of 7 items passed, 834 s
   PASS  bench        16 of 16 items passed, 996 s
   PASS  crossings, lvs, macros
   PASS  electrical   13 of 13 items passed, 2360 s
   FAIL  parasitics   0 of 3 items passed, 2365 s
           fail SS: 7 of 184670 loaded nets have no or partial parasitics (unrouted or open?):
                _019087_, clknet_leaf_116_clk, eco_net1, eco_net14, eco_net15 and 2 more
   PASS  slack        36 of 36 items passed, 2403 s
   PASS  corners      11 of 11 items passed, 2405 s

The seven nets are nets that the ECO stage touched: the new flops' nets,
the clock leaf that clocks them, and the scan input net of the chain.
The ECO's routed DEF has their wires (``eco_net1`` runs on M2 to M4 to all
four pins) and its SPEF has an entry for each, so the network stops short
of some pin. The cause was not found before this landing; the next step is
to read the nets' wires at the new scan registers' pins, which the stage
made anew in place of the plain flops after global routing had started.
The ECO revision is therefore not signed off, and its routing, IR, DRC and
mutation checks had not reported.
