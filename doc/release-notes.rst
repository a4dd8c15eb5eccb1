Cobourg-LDPC release notes
==========================

Cobourg-LDPC is released as one flat hard block in two revisions, the base
and the ECO revision (Cobourg-LDPC specification, ECO revision), built from
one floorplan. A release is named by a commit and by the whole sign-off run
of a clean clone of that commit (``make signoff``). A revision is signed
off only where the sign-off command gives SIGNOFF PASS, and it is released
once ``--release`` gives SIGNOFF PASS as well.

Release 1.3
-----------

Release 1.3 mends two faults of the RTL, in both revisions, and lays the
block out again with a field of spare cells, on which the ECO revision is
a change of the metal layers alone.

- Region check. A first copy taken while another tag was released could
  be refused with code 2 or placed at a base that neither state of the tag
  table gives, and ``STATUS`` bits 23:16 could show such a range. The
  descriptor unit now takes a region check and the largest free range only
  from a scan that no release tore, and repeats a torn scan at once
  (commit 4c70820).
- Reset release. The four ``clk``-domain synchronizers each sampled
  ``rst_n`` with a first flop of their own, so a stream port could open a
  cycle before or after the unit behind it left reset, and a descriptor
  could be dropped or taken twice. There is now one synchronizer for each
  domain, and each stream interface has a reset flop one cycle behind the
  core's, through which its unit also sees the handshake (commit 8d69ad5).
  The stream ports open at the third ``clk`` edge after ``rst_n`` rises,
  one cycle later than in release 1.1.
- Spare field. The base layout carries 854 spare cells in 25 clusters,
  four SLVT clusters at the load grants and 21 LVT clusters over the
  control units (Cobourg-LDPC specification, Spare cells).
- ECO revision. ``make eco-metal`` wires the rule's logic from 15 spares of
  the grant clusters and reroutes 47 nets on M2 to M7. No cell is added,
  moved or removed, and the sign-off's frozen check keeps the base layers.

The bench ``release_race_tb`` tests both mends and fails on the RTL before
them (Cobourg-LDPC verification, Release races). The region mend's trace
equals the old RTL's over the workload's 66,822 cycles. The reset mend's
trace moves from cycle 66, where ``desc_ready`` rises a cycle later. The
synthesized area changed, so the die moved to 425.074 x 267.171 um
(113,567 um2) and the pins by up to 0.5 um, with the order unchanged.

Release 1.3 is commit 98f6985. Its record is the whole run signoff-12 on a
clean clone beside the locked limits, with build/ on an empty folder:

- ``make signoff-build NUM_CORES=8`` at commit 8d69ad5, 22:25 to 22:47,
  built both layouts and their views (base ``6_final.def`` MD5
  90960250..., ECO 7c9a5815...);
- ``make signoff-eco SIGNOFF_JOBS=4`` at 8d69ad5, 22:48 to 00:31: SIGNOFF
  PASS, 29 checks passed, own checks passed;
- ``make signoff-base`` at 98f6985 on the same build, from 00:31:
  00:31 to 02:06, SIGNOFF PASS, 29 checks passed, own checks passed. The
  base revision is signed off for the first time.

98f6985 differs from 8d69ad5 in one RTL comment, in the documents, in CI
and in the configurations, which add the race bench as an extra bench. The
ECO configuration's function checks with that bench ran on their own
(run ``so_eco_fn``: coverage and mutants as in the whole run).

``--release`` on the same build, each revision with its own ``--out``: the
base (02:06 to 03:39) gave SIGNOFF PASS, 29 checks passed, record 17 of
17, so release 1.3's base revision is released. The ECO revision's release
run was killed twice for memory beside the base's runs and has not run
alone, so the ECO revision is signed off and not released.

.. code-block:: text

   figure (sign-off)                 release 1.1, signoff-9     release 1.3, signoff-12
   setup SS func / shift             +48.7 / +200.6 ps          +27.9 / +166.9 ps
   hold FF                           +5.9 ps                    +6.0 ps (ECO +6.1)
   cells placed, SLVT share          166,742, 7.0%              167,377, 5.2%
   hold buffers (flow)               1,948                      2,119
   workload power, cells / macros    182.9 mW, 46.8 / 136.1     182.3 mW, 46.2 / 136.1
   IR drop VDD / VSS                 1.67% / 1.69%              1.54% / 1.71%
   die                               425.572 x 267.483 um       425.074 x 267.171 um
   ECO cells added, moved            17, 0                      0, 0 (15 spares, 47 nets)

The 1.15 GHz grade was not laid out from the mended RTL. Its last whole
run stays release 1.2's.

Scripts that release 1.3 no longer runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage that adds cells and routes on every layer (``make eco``,
``flow/eco.tcl``, ``flow/eco_scan.tcl``) stays in the tree for comparison
and as a fallback. No build or CI step calls it. It made release 1.1's ECO
revision and last ran at commit bb36dac, on the base without the spare
field (ECO ``6_final.def`` MD5 b97cb8e8...). It was not run on release
1.3's base.

Release 1.2
-----------

Release 1.2 adds the 1.15 GHz speed grade of the base revision: the same
RTL, outline, macro placement, pin order, supply straps, modes and port
budgets, laid out again at 869 ps (``make fast``, Cobourg-LDPC integration
notes, 1.15 GHz speed grade). The 1.06 GHz revisions are those of release
1.1, and their layouts rebuild from release 1.2 byte for byte.

Release 1.2 is commit bb36dac. Its record is the whole sign-off run
signoff-11 of the grade's configuration ``signoff/cobourg_ldpc_fast.toml``
(``make signoff-fast NUM_CORES=8 SIGNOFF_JOBS=4`` on a clean clone of
bb36dac beside the locked limits). The first whole run, signoff-10 on
ff82fcb, gave the same figures and failed on the mutation bar alone, since
the pending list had no row for the grade's configuration then. The run
record gives every check, the worst paths and the table against release
1.1.

signoff-11 ran from 10:24 to 12:38 and gave SIGNOFF OPEN: 28 checks passed,
and the mutation bar is open on the grade's row in ``signoff/pending``
(25 of 30 mutants, the base's survivors). The grade is not signed off, on
the mutation bar alone, and had no release run. The own checks passed
(targets 19 of 19, scan shift, reset from X, footprint equal to the
base's).

The grade's layout is trial fast6 of run fast-1, rebuilt byte for byte in
both runs (``6_final.def`` MD5 d8e56046...). Against release 1.1 it
trades 5.7 ps of setup and 2.1 ps of hold at sign-off for 74 ps of period:

.. code-block:: text

   figure (sign-off)                 1.06 GHz, signoff-9    1.15 GHz, signoff-11
   setup SS func / shift             +48.7 / +200.6 ps      +43.0 / +128.8 ps
   hold FF                           +5.9 ps                +3.8 ps
   cells placed, SLVT share          166,742, 7.0%          166,839, 8.8%
   hold buffers (flow)               1,948                  1,631
   clock latency, skew at SS         359.6 ps, 57.5 ps      370.5 ps, 66.5 ps
   workload power, cells / macros    182.9 mW, 46.8 / 136.1 198.4 mW, 50.9 / 147.5
   IR drop VDD / VSS                 1.67% / 1.69%          1.67% / 1.89%
   BG2 iteration at Zc = 192         1.41 us                1.30 us

The grade's ECO stage runs as a flow check only. On the grade it adds the
same 17 cells and its grant loop meets setup by +114.5 ps at SS, but its
final report misses hold at FF by 5.3 ps on the scan hop between the two
new count flops, which landed on two clock leaves. The grade has no ECO
revision.

Commits after release 1.1, up to release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table under release 1.1 lists the grade's commits up to ff82fcb. After
it, aa803da and d77b18f add the path report on the sign-off command's
extraction with each group's total negative slack, and the grant-loop
report's rule ends (report scripts, layouts the same). bb36dac adds the
grade's pending row and states the cell counts in the configurations'
comments.

Release 1.1
-----------

Release 1.1 orders the scan chains by clock leaf. In release 1.0 the
chains were stitched by location before the clock tree existed, so 29,820
of the 38,476 scan hops ran between two clock leaves, and every scan-class
hold buffer sat on such a hop (run scan-hops-1). We changed three things,
each from that cause:

- The scan order step (``flow/scan_order.tcl``) orders the chains again
  once the tree is built, before repair. The clk registers are cut into the
  chains' bands at their present lengths, each band's leaves are run east
  and back west, and inside a leaf the chain goes on to the nearest
  register. The 16 chains keep their ports, lengths and clocks. A joint
  check before ``scan_out`` and a driver check of every other input pin
  stop a wrong stitch, and ``make scan-order-selftest`` shows both failing
  on fault copies.
- Hold repair buffers the ends under its margin alone. Once the scan hops
  no longer took its passes, the repair after global routing spent about
  3,000 buffers on functional ends that already met the margin. The
  margins are those of release 1.0.
- The routed hold step buffers endpoints under 6 ps instead of 5 ps. At
  5 ps its threshold set the worst hold of the leaf-ordered layout (5.3 ps
  in the flow, against 5.7 ps in route-13). At 6 ps it adds 6 buffers.

The ECO stage now joins the two new flops behind the nearest register of
their own leaf, so chain 11 of the ECO revision gains no step between
leaves. The RTL and the ECO patches are those of release 1.0. The
commits are listed under release 1.0 (Commits after
release 1.0).

Release 1.1 is commit 62fd4e5, with layout route-14 (first built at
commit 9e74bb1, the same byte for byte). Its record is the whole sign-off
run signoff-9, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4`` on a clean
clone of 62fd4e5 beside the locked limits, from 02:53 to 06:28 (3 hours
34 minutes). Both revisions' verdicts come from that run alone:

.. list-table::
   :header-rows: 1

   * - revision
     - verdict of signoff-9
     - open rows
   * - base
     - **SIGNOFF OPEN, not signed off**: 27 checks passed
     - ``cobourg_ldpc:mutants:all``: 25 of 30 mutants caught (83.3%, at
       least 85)
   * - ECO
     - **SIGNOFF PASS**: 29 checks passed (mutants 27 of 30, 90%; frozen
       7 of 7)
     - none

``signoff run signoff/cobourg_ldpc_eco.toml --release`` on the same build, with its own ``--out``, ran from 06:28 to 07:59 and gave SIGNOFF PASS under the release bars: 30 checks passed, and the record check found 19 of 19 figures within those of ``runs/signoff.csv``. The ECO revision of release 1.1 is released. The base gave no SIGNOFF PASS, so it had no release run.

At sign-off, setup is +48.7 ps at SS and hold +5.9 ps at FF in both
revisions (release 1.0: +48.0 and +5.6 ps), the workload draws 182.9 mW
(46.8 mW standard cells, 136.1 mW macros), and the drop is 1.67% on VDD
and 1.69% on VSS. The run record of signoff-9 gives every check and the
table against release 1.0. The flow's own figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-13, signoff-8)
     - route-14 (commit 9e74bb1, flow figures)
   * - hold buffers (scan class)
     - 15,117 (11,835)
     - 1,948 (397)
   * - scan hops between two leaves
     - 29,820 of 38,476
     - 2,153 of 38,476
   * - placed cells (SLVT)
     - 179,859 (5.6%)
     - 166,742 (7.0%)
   * - standard-cell area (design area / utilization)
     - 29,116 um2 (57,206 um2, 52%)
     - 28,056 um2 (56,146 um2, 51%)
   * - global-route overflow after repair
     - 123 tracks
     - 196 tracks
   * - setup / hold, flow's final report
     - +42.3 ps SS / +5.7 ps FF
     - +41.5 ps SS / +6.7 ps FF
   * - standard-cell power, final report at default activity (slow corner)
     - 248.4 mW
     - 257.0 mW
   * - clock latency mean / latest (clk, SS)
     - 380 / 429 ps
     - 380.5 / 430.8 ps
   * - chains
     - 16, 2,562 or 2,563 on clk, 41 on pclk
     - the same
   * - grant loop at SS, base / with the ECO rule
     - +121.7 / +117.4 ps
     - +152.0 / +139.1 ps
   * - ECO cells added or moved
     - 17, 0 moved
     - 17, 0 moved; flops on the nearest leaf, joined behind a register of
       that leaf
   * - own checks, both revisions
     - pass
     - pass (targets 19 of 19, scan shift 16 chains, reset from X)

The final report's power takes one default activity on every net, not the
workload's. By it the standard cells of route-14 take 8.6 mW more than
route-13's. On the workload (the sign-off command's power check, run
power-1) they take 46.76 mW, 0.10 mW less than release 1.0's 46.86 mW in
signoff-8. The 13,169 fewer hold buffers save 0.32 mW, and about 2,600
logic cells that setup repair swapped to LVT and SLVT cost 0.19 mW. The
macros draw 136.1 mW in both.

The fill list stays the platform's, with fillers and decaps of all three
threshold flavours. Every fill cell takes the flavour of the cell on its
left, so each gap continues its neighbour's implant. From the kit's
transistor models the whole fill leaks 2.7 uW at TT, and one flavour alone
would save under 0.2 uW (run power-1).

Commits after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit
     - what
     - 1.06 GHz layouts
   * - 20f21e7
     - ``scripts/power_classes.py``, fill counted by its neighbour's
       flavour, run power-1
     - the same (report scripts)
   * - f9c2cd3, c8f1b3c
     - path reports on a placed database or one with its tree
     - the same (report targets)
   * - 7cbcb03, 4e197fe, b411621, b84fc61
     - the 1.15 GHz grade: ``CORE_PERIOD`` in both modes' constraints,
       the configurations' shared part in ``cobourg_ldpc.common.toml``,
       ``signoff/cobourg_ldpc_fast.toml``, ``make fast``, ``fast-eco``,
       ``fast-footprint`` and ``signoff-fast``, the grade's repair settings
       and views SDC, the grade's lock and design checks in CI
     - the same: base and ECO ``6_final.def`` rebuilt from scratch at
       b411621 byte for byte (MD5 1725037d... and b97cb8e8...)
   * - the rest
     - run records, README, release and integration notes
     - documents only

Release 1.0
-----------

Release 1.0 is commit 4ca217a with layout route-13. Its record is the
whole sign-off run signoff-8: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4``
on a clean clone of 4ca217a beside the locked limits, with ``build/`` on
an empty folder, from 20:22 to 00:24 (4 hours 2 minutes). Both revisions'
verdicts come from that run alone:

.. list-table::
   :header-rows: 1

   * - revision
     - verdict of signoff-8
     - open rows
   * - base
     - **SIGNOFF OPEN, not signed off**: 27 checks passed
     - ``cobourg_ldpc:mutants:all``: 25 of 30 mutants caught (83.3%, at least
       85)
   * - ECO
     - **SIGNOFF PASS**: 29 checks passed (mutants 27 of 30, 90%, by the
       design's own bench alone; 17 of 20 in control logic)
     - none

After the base's sign-off, ``make check-targets``, ``make scan-shift`` and
``make netlist-reset`` passed. After the ECO revision's, they passed as
well: targets 19 of 19, scan shift through 16 chains with chain 11 at
2,565, and reset from X on 6 outputs.

Release run
~~~~~~~~~~~

``signoff run signoff/cobourg_ldpc_eco.toml --release`` on the same build,
with its own ``--out``, ran from 00:24 to 02:16 and gave SIGNOFF PASS under
the release bars: 30 checks passed, and the record check found 19 of 19
figures equal to those of ``runs/signoff.csv``. The ECO revision of
release 1.0 is released. The base gave no SIGNOFF PASS, so it had no
release run.

Mutation bar of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision is not signed off on the mutation bar alone. Of its five
survivors, 12 sits in the load-priority term, whose flag has next state 0
in the base. Survivors 4, 6, 11 and 29 were each made by hand, run through
all twelve bench runs from two starts and given a targeted input (run
mutants-6). No legal descriptor, traffic pattern or reset of at least the
minimum length reaches any of them. The verification plan gives the reason
for each (Cobourg-LDPC verification, Mutation survivors), and the row in
``signoff/pending`` carries the figure and the attempts.

DRC sample coverage
~~~~~~~~~~~~~~~~~~~

The sign-off command's DRC check runs the deck on a sample of the die's
10 um windows, 233 of 1,161 in each revision of signoff-8, and judged
0 violations in them. In the base, 120,058 markers in 16 rules of the
stock deck that stock blocks break too were not judged. Four more draws of
the check alone on the base's build (``--only drc --seed 2`` to ``5``, each
with its own ``--out``) passed with 0 judged violations each and 116,901 to
121,965 stock markers. The five draws together ran the deck on 657 distinct
windows of 1,161 (56.6%), as counted by ``scripts/drc_windows.py`` (run
signoff-8). The ECO revision's DRC ran on the first draw alone. The die is
not shown clean beyond the windows checked.

Run time and memory
~~~~~~~~~~~~~~~~~~~

The build step of ``make signoff`` (``signoff-build``: synthesis, the base
layout, the ECO stage and both revisions' views) takes about 11 minutes at
eight threads. In signoff-8 the base's sign-off command took 111 minutes
and the ECO revision's 115 minutes at ``SIGNOFF_JOBS=4``, with layout
trials and CI running beside them. Each command's own process reaches
about 20 GB beside its timing sessions, so the two run one after the
other. Runs started beside them should get a high OOM score, so that the
out-of-memory killer ends them first. It ended two DRC draws started
beside the ECO revision's sign-off, and the sign-off was spared.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Clone the repository beside the locked limits, check out 4ca217a and run
the whole sign-off with an empty build folder. It takes about 4 hours, and
the layout is the same at every thread count tried.

The locked limits gained ``signoff/cobourg_ldpc_fast.limits.toml`` (the
1.15 GHz speed grade) after 4ca217a, and the lock check needs every locked
file in the checkout. That file must
therefore be put into the checkout of 4ca217a before the run:

.. code-block:: sh

   git checkout 4ca217a
   git show 603d8cc:signoff/cobourg_ldpc_fast.limits.toml > signoff/cobourg_ldpc_fast.limits.toml
   make signoff NUM_CORES=8 SIGNOFF_JOBS=4

The file of commit 603d8cc is byte for byte the locked one. No rebuild of
4ca217a has been run since the file was added.

Commits after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit
     - what
     - documents only
   * - 4a6780e, 96e214d
     - ``make scan-hops``: scan hops by clock leaf
     - no (a report target)
   * - dc9e339, e1cb30f, 9e74bb1, 5add873
     - scan chains ordered by clock leaf, hold repair of the ends under the
       margin alone, routed hold step at 6 ps
     - **no: the layout changes (release 1.1 work)**
   * - b1d97b9
     - CI runs the scan order's own check
     - no (CI)
   * - 0b3c1d2, 652b128, 02443d0
     - shared walk steps for the scan and hold scripts
       (``flow/netlist_walk.tcl``); route-14 rebuilt byte for byte
     - no (scripts; same layout)
   * - d132c5a
     - ``scripts/drc_windows.py``
     - no (a report script)
   * - 603d8cc
     - locked limits of the 1.15 GHz speed grade
       (``signoff/cobourg_ldpc_fast.limits.toml``), included by no
       configuration
     - no (sign-off limits; same layout)
   * - 62fd4e5
     - the fill list stated in the flow settings,
       ``scripts/fill_leakage.py``
     - no (a comment and a report script; same layout)
   * - the rest
     - run records, README, integration notes, specification
     - yes

Targets of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout route-13. Each figure names its run. The SRAM views are
typical-only, so their timing and power are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - BG2, Zc = 192, 42 rows, cycles an iteration
     - at most 2,000
     - 1,494
     - signoff-8 (4ca217a) bench
   * - setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV
     - slack at least 0
     - +48.0 ps, worst of both modes and all corners (func, SS)
     - signoff-8 (4ca217a)
   * - hold at FF, 8 ps uncertainty
     - slack at least 0
     - +5.6 ps, worst of both modes and all corners (a scan hop at FF)
     - signoff-8 (4ca217a)
   * - static IR drop, 3 mW per 256x128 and 2 mW per 256x64
     - at most 2% per rail
     - 1.67% on VDD, 1.69% on VSS (11.9 mV)
     - signoff-8 (4ca217a)
   * - power on the workload
     - none
     - 183.0 mW (macros 136.1 mW)
     - signoff-8 (4ca217a)
   * - cells
     - 290,000 in the locked limits
     - 144,935 after synthesis; 179,859 placed with tree and repair buffers
     - signoff-8 (4ca217a)
   * - die area and aspect
     - 112,500 to 115,000 um2; 1.58 to 1.62
     - 425.572 x 267.483 um = 113,833 um2; 1.591 (both goals passed)
     - signoff-8 (4ca217a)
   * - SLVT share
     - at most 28% of cells
     - 5.6% (10,025 of 179,859)
     - signoff-8 (4ca217a), ``make check-targets``
   * - hold buffers
     - no target; class by class at the cause
     - 15,117 (8.4% of placed cells), 2 of them from the step after routing
     - route-13 (c8ec7ba)
   * - signal layers
     - M1 to M7
     - M2 to M7, supply pins on M9
     - signoff-8 (4ca217a), ``make check-targets``
   * - pin order
     - demodulator bit order on the south edge; APB, clocks, resets and test
       west
     - 327 ports as ``flow/pin_order.txt`` gives, unchanged since RTL freeze
     - signoff-8 (4ca217a), ``make check-targets``
   * - port buffers
     - a buffer at every digital port
     - passed
     - signoff-8 (4ca217a)
   * - reset arcs to the handshake outputs
     - bounded where the limits allow
     - the three ``rst_n`` arcs at 943 ps (473 ps after the output delay),
       worst +141.1 ps at SS; ``pready`` and shift unbounded
       (Cobourg-LDPC integration notes, Resets)
     - route-13 (c8ec7ba) path report, signoff-8 (4ca217a) constraint audits
   * - DRC, LVS
     - clean
     - 0 violations in the judged rules, on the 233 of 1,161 windows that the
       check ran on (120,058 markers of the stock deck not judged); router 0
       markers; LVS passed
     - signoff-8 (4ca217a)
   * - crossings, RTL comparison, equivalence, gate-level simulation
     - pass, with no retimed entry
     - passed
     - signoff-8 (4ca217a)
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 98.9% of branches
     - signoff-8 (4ca217a)
   * - mutants
     - 85% of all, 70% in control logic
     - 25 of 30 (83.3%, open), 17 of 20 in control logic (85%)
     - signoff-8 (4ca217a), mutants-6 (5cc6206)
   * - ECO reserve
     - about 100 ps in the grant loop, about 300 cells free in the spine
     - 121.7 ps in the base with the rule's win term in it; 1,053 um2 free,
       about 6,600 cells
     - route-13 (c8ec7ba) final report
   * - scan chains
     - 16 by location, none crossing clocks
     - all 16 flushed in the netlist simulation
     - signoff-8 (4ca217a) (``make scan-shift``)
   * - control outputs after reset from X
     - known
     - all six known, handshakes low in reset
     - signoff-8 (4ca217a) (``make netlist-reset``)
   * - CI time
     - about 20 minutes
     - 19.6 minutes at four cores (ci-6f6629e); 29.7 minutes at two and three
       cores beside a sign-off run (ci-01c5dd9, CI PASS)
     - ci-6f6629e (6f6629e), ci-01c5dd9 (01c5dd9)

Targets of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-13 with the ECO stage.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - cells added or moved
     - at most 300
     - 17 added (2 flops, 15 SLVT gates), none moved or removed
     - signoff-8 (4ca217a) build, route-13 (c8ec7ba)
   * - macros, pins, outline, clock tree, placement
     - unchanged
     - unchanged (frozen check 7 of 7; the two new flops are listed new
       clock-tree sinks)
     - signoff-8 (4ca217a)
   * - grant loop with the rule
     - slack at least 0 at SS
     - +117.4 ps in the flow
     - route-13 ECO stage (3d8570d) final report
   * - setup / hold
     - slack at least 0
     - +48.1 ps at SS / +5.6 ps at FF
     - signoff-8 (4ca217a)
   * - parasitics
     - every loaded net annotated
     - passed at SS, TT and FF
     - signoff-8 (4ca217a)
   * - IR drop, power
     - at most 2% per rail
     - 1.67% / 1.69%, 183.0 mW
     - signoff-8 (4ca217a)
   * - DRC, LVS, equivalence, RTL comparison, gate-level simulation
     - clean, pass
     - passed; 0 judged DRC violations on the 233 of 1,161 windows checked
       (120,060 stock markers not judged)
     - signoff-8 (4ca217a)
   * - bench and coverage
     - pass, 90%
     - pass, 99.8% of lines, 99.2% of branches
     - signoff-8 (4ca217a)
   * - mutants
     - 85% of all, 70% in control logic
     - 27 of 30 (90%) by the design's own bench alone, 17 of 20 (85%) in
       control logic; in signoff-7 the check could not start on the
       ``rmw_win`` bench fault, fixed in f5e6ec8 (fn8)
     - signoff-8 (4ca217a)
   * - LLR backpressure
     - both revisions measured
     - longest stall 92 cycles (backtoback)
     - signoff-8 (4ca217a) bench
   * - scan chains, reset from X, targets
     - pass
     - all pass, chain 11 at 2,565
     - signoff-8 (4ca217a) (``make signoff-eco``'s own checks)

Known weaknesses
~~~~~~~~~~~~~~~~

- The ECO bench cannot put a load's win on a combiner write followed by a
  read of the same word. Outside a clear a bank is never busy three cycles
  running, so three refusals in a row come only from a clear. The run
  ``rmw_win`` counts the load's meetings with read-modify-writes (140, at
  most two refusals in a row, no win), and the specification says that the
  two read-modify-write rows of the ECO rule cannot arise (run
  eco-bench-4). That run sits in an extra bench, which counts in the
  coverage check but not at a release, and the held-request address and
  write-flag assertions have not been seen to fail.
- The ``pready`` arc from ``presetn`` and every reset arc in shift have no
  bound inside the block, because their output delays exceed the longest
  bound that the specification allows (one core period). The integration
  notes give their delays and ask the parent to treat them as asynchronous
  (Cobourg-LDPC integration notes, Resets).
- The hold at FF is +5.6 ps at sign-off, and 11,835 of the 15,117 hold
  buffers sit on scan hops between two clock leaves, because the chains
  are stitched before the tree (run scan-hops-1). Release 1.1 orders them
  by leaf.
- The DRC deck of the sign-off command runs on a sample of the die's
  windows (DRC sample coverage above), and the rest of the die is not
  checked by it.
- The views of both revisions have not been read by a parent. The timing
  models leave out the exceptions with an end list, so they can only be
  tighter.
- The path report and the final report read the port paths' hold up to
  about 1 ps apart. The sign-off command's own figures are the ones given
  above.

RTL since the freeze
~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at the tag ``rtl-freeze`` (commit d36c6ab), and three
changes followed. The reset bypass cell of commit 687ae73 answers the
crossing check of signoff-2. The combiner's packed register arrays of
commit 4fe0b7d let the RTL comparison pair its registers. The arbiter's
load-priority flip-flop of commit edbaa2c makes room for the ECO. Each
change was matched cycle for cycle against the RTL before it over the full
workload (66,822 cycles each), as the verification plan and the
integration notes give (Cobourg-LDPC verification, Trace match of each RTL
change, and Cobourg-LDPC integration notes, RTL changes since the first
pass). The RTL has not changed since release 1.0.

How the ECO revision is made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` needs the base's routed database (``make gds`` first) and
rebuilds nothing of the base. It applies ``eco/rtl.patch`` to a copy of the
RTL and synthesizes it under ``build/eco/flow``. ``scripts/eco_patch.py``
then compares that netlist with the base's synthesis and routed netlist
and writes the edit list: the new registers, the new gates of their logic,
and the pins to reconnect. Each input of a new gate is taken from a layout
net of the same value where one exists, checked in two random draws.

``flow/eco.tcl`` applies the list to a copy of the base's ``6_final.odb``
as the layout variant ``eco``. New gates take the SLVT flavour of their
cell, since the stage runs no repair. The stage places the new cells in
the spine between the macro rows with every other cell locked, clocks the
new flops from the nearest clock-tree leaf and makes them scan registers
behind the nearest register of that leaf. Release 1.0 took the nearest
register of any leaf, and release 1.1 keeps to the leaf because its chains
run leaf by leaf. The stage then routes only the touched nets and fills.
It fails when more than 300 cells are added or moved. The final report and
the GDS of the variant follow, and ``make views-eco`` writes its views.
