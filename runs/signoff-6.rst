signoff-6: whole run stopped on the constraint audit
====================================================

A clean clone of commit 06ff69d beside the working checkout, so that the
locked limits were there and the lock check ran, with build/ on an empty
folder, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4``. Synthesis, the
base layout (the same DEF as route-12), the ECO stage and both revisions'
views took 8 minutes. The base's sign-off command then passed, in order,
lock (2 of 2), size, design, structure, placement, grid, bench, equiv,
coverage, crossings and lvs.

Two faults came out while it ran, and it was stopped 35 minutes into the
base's sign-off:

- The ECO stage's final report read the refusal count's next state at
  -7.2 ps at SS: the 13 new gates were RVT cells of drive 1 as synthesis
  sized them, six deep after the grant. The stage now gives new gates the
  SLVT flavour of their cell (commit c1de8ef; +43.7 ps for the grant loop,
  design worst +7.5 ps, in the working checkout on the same base). The
  ECO variant of this build was made again with that commit, but the run
  did not reach the ECO's sign-off.
- CI run ci-e32720a, beside it, failed the constraint audit on the 10 ns
  reset-arc bounds, which the base's sign-off would have failed as well.
  The constraints were changed, so the layout had to be built again.

The whole run signoff-7 replaced it.
