# Cobourg-LDPC

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem: one flat hard block in ASAP7 at 1.06 GHz
with 24 SRAM macros. It adds the repeated copies of a transport block into
combining memory, each from its own redundancy version, and at checkpoints
decodes the sums with 64-lane layered offset min-sum on either NR base graph
(lifting sizes up to 176 on BG1 and 192 on BG2), then checks the CRC.

![layout](doc/layout.png)

The floorplan of route-13, release 1.0's layout: combining macros green,
APP macros yellow, row-state macros cyan, and the standard cells as
placement density in 5 um bins.

## Release 1.0

Release 1.0 is commit **4ca217a**. Its record is the whole sign-off run
signoff-8: `make signoff NUM_CORES=8 SIGNOFF_JOBS=4` on a clean clone of
4ca217a beside the locked limits, with `build/` on an empty folder, from
20:22 to 00:24, 4 hours 2 minutes (`runs/signoff-8.rst`). Both revisions' verdicts come from that run
alone:

| revision | verdict of signoff-8 | open rows |
|---|---|---|
| base | **SIGNOFF OPEN, not signed off**: 27 checks passed | `cobourg_ldpc:mutants:all`: 25 of 30 mutants caught (83.3%, at least 85) |
| ECO | **SIGNOFF PASS**: 29 checks passed (mutants 27 of 30, 90%, by the design's own bench alone; 17 of 20 in control logic) | none |

`signoff run signoff/cobourg_ldpc_eco.toml --release` on the same build, with its own `--out` (00:24 to 02:16), gave **SIGNOFF PASS** under the release bars: 30 checks passed, the record check comparing 19 of 19 figures with `runs/signoff.csv`. The ECO revision of release 1.0 is released. The base gave no SIGNOFF PASS, so it had no release run.

The base revision is not signed off on the mutation bar alone. Of its five
survivors, 12 sits in the load-priority term, whose flag has next state 0
in the base, and 4, 6, 11 and 29 were each made by hand, run through all
twelve bench runs from two starts and given a targeted input (run
mutants-6); no legal descriptor, traffic pattern or reset of at least the
minimum length reaches any of them. The verification plan gives the reason
for each, and the row in `signoff/pending` carries the figure and the
attempts.

DRC coverage: the sign-off command's DRC check runs the deck on a sample
of the die's 10 um windows, 233 of 1,161 in each revision of signoff-8,
and judges 0 violations in them (120,058 markers of the stock deck's 16
rules that stock blocks break too are not judged). Four more draws of the check alone on the base's release build (`--only drc --seed 2` to `5`, each with its own `--out`) passed with 0 judged violations each; the five draws together ran the deck on 657 distinct windows of 1,161 (56.6%, counted by `scripts/drc_windows.py`, `runs/excerpts/signoff-8-drc-windows.txt`), with 116,901 to 121,965 stock markers each, not judged. The ECO revision's DRC ran on the first draw alone. The die is not
shown clean beyond the windows checked.

To rebuild release 1.0: clone the repository beside the locked limits,
`git checkout 4ca217a`, and run `make signoff NUM_CORES=8 SIGNOFF_JOBS=4`
with an empty build folder (about 4 hours; the layout is the same at any
thread count tried).

Commits after 4ca217a:

| commit | what | documents only |
|---|---|---|
| 4a6780e, 96e214d | `make scan-hops`: scan hops by clock leaf | no (a report target) |
| dc9e339, e1cb30f, 9e74bb1, 5add873 | scan chains ordered by clock leaf, hold repair of the ends under the margin alone, routed hold step at 6 ps | **no: the layout changes (release 1.1 work)** |
| b1d97b9 | CI runs the scan order's own check | no (CI) |
| 0b3c1d2, 652b128, 02443d0 | shared walk steps for the scan and hold scripts (`flow/netlist_walk.tcl`); route-14 rebuilt byte for byte | no (scripts; same layout) |
| d132c5a | `scripts/drc_windows.py` | no (a report script) |
| the rest | run records, README, integration notes, specification | yes |

## Release 1.1, in progress

Release 1.1 orders the scan chains by clock leaf after the tree
(`flow/scan_order.tcl`), so that the hold repair no longer buffers the
scan hops that stitching before the tree left between two leaves
(runs scan-hops-1 and route-14). Main builds this layout; release 1.0 is
rebuilt from its commit as above. Release 1.1 has had no whole sign-off
run, so none of its figures is signed off, and it is not released.

| figure | release 1.0 (route-13, signoff-8) | route-14 (commit 9e74bb1, flow figures) |
|---|---|---|
| hold buffers (scan class) | 15,117 (11,835) | 1,948 (397) |
| scan hops between two leaves | 29,820 of 38,476 | 2,153 of 38,476 |
| placed cells (SLVT) | 179,859 (5.6%) | 166,742 (7.0%) |
| standard-cell area (design area / utilization) | 29,116 um2 (57,206 um2, 52%) | 28,056 um2 (56,146 um2, 51%) |
| global-route overflow after repair | 123 tracks | 196 tracks |
| setup / hold, flow's final report | +42.3 ps SS / +5.7 ps FF | +41.5 ps SS / +6.7 ps FF |
| setup / hold at sign-off | +48.0 ps / +5.6 ps | not run |
| power on the workload (standard cells / macros) | 183.0 mW (46.9 / 136.1) | not run; the final report's default-activity estimate is 8.6 mW higher in the standard cells |
| clock latency mean / latest (clk, SS) | 380 / 429 ps | 380.5 / 430.8 ps |
| chains | 16, 2,562 or 2,563 on clk, 41 on pclk | the same |
| grant loop at SS, base / with the ECO rule | +121.7 / +117.4 ps | +152.0 / +139.1 ps |
| ECO cells added or moved | 17, 0 moved | 17, 0 moved; flops on the nearest leaf, joined behind a register of that leaf |
| own checks, both revisions | pass | pass (targets 19 of 19, scan shift 16 chains, reset from X) |

## Targets

Each figure names its run. The SRAM views are typical-only, so their timing
and power are estimates.

Base revision of release 1.0 (layout route-13):

| target | specification | measured | run, commit |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 | signoff-8 (4ca217a) bench |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | +48.0 ps, worst of both modes and all corners (func, SS) | signoff-8 (4ca217a) |
| hold at FF, 8 ps uncertainty | slack at least 0 | +5.6 ps, worst of both modes and all corners (a scan hop at FF) | signoff-8 (4ca217a) |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.67% on VDD, 1.69% on VSS (11.9 mV) | signoff-8 (4ca217a) |
| power on the workload | none | 183.0 mW (macros 136.1 mW) | signoff-8 (4ca217a) |
| cells | 290,000 in the locked limits | 144,935 after synthesis; 179,859 placed with tree and repair buffers | signoff-8 (4ca217a) |
| die area and aspect | 112,500 to 115,000 um2; 1.58 to 1.62 | 425.572 x 267.483 um = 113,833 um2; 1.591 (both goals passed) | signoff-8 (4ca217a) |
| SLVT share | at most 28% of cells | 5.6% (10,025 of 179,859) | signoff-8 (4ca217a), `make check-targets` |
| hold buffers | no target; class by class at the cause | 15,117 (8.4% of placed cells), 2 of them from the step after routing | route-13 (c8ec7ba) |
| signal layers | M1 to M7 | M2 to M7, supply pins on M9 | signoff-8 (4ca217a), `make check-targets` |
| pin order | demodulator bit order on the south edge; APB, clocks, resets and test west | 327 ports as `flow/pin_order.txt` gives, unchanged since RTL freeze | signoff-8 (4ca217a), `make check-targets` |
| port buffers | a buffer at every digital port | passed | signoff-8 (4ca217a) |
| reset arcs to the handshake outputs | bounded where the limits allow | the three `rst_n` arcs at 943 ps (473 ps after the output delay), worst +141.1 ps at SS; `pready` and shift unbounded (integration notes, Resets) | route-13 (c8ec7ba) path report, signoff-8 (4ca217a) constraint audits |
| DRC, LVS | clean | 0 violations in the judged rules, on the 233 of 1,161 windows that the check ran on (120,058 markers of the stock deck not judged); router 0 markers; LVS passed | signoff-8 (4ca217a) |
| crossings, RTL comparison, equivalence, gate-level simulation | pass, with no retimed entry | passed | signoff-8 (4ca217a) |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff-8 (4ca217a) |
| mutants | 85% of all, 70% in control logic | 25 of 30 (83.3%, open), 17 of 20 in control logic (85%) | signoff-8 (4ca217a), mutants-6 (5cc6206) |
| ECO reserve | about 100 ps in the grant loop, about 300 cells free in the spine | 121.7 ps in the base with the rule's win term in it; 1,053 um2 free, about 6,600 cells | route-13 (c8ec7ba) final report |
| scan chains | 16 by location, none crossing clocks | all 16 flushed in the netlist simulation | signoff-8 (4ca217a) (`make scan-shift`) |
| control outputs after reset from X | known | all six known, handshakes low in reset | signoff-8 (4ca217a) (`make netlist-reset`) |
| CI time | about 20 minutes | 19.6 minutes at four cores (ci-6f6629e); 29.7 minutes at two and three cores beside a sign-off run (ci-01c5dd9, CI PASS) | ci-6f6629e (6f6629e), ci-01c5dd9 (01c5dd9) |

ECO revision of release 1.0 (route-13 with the ECO stage):

| target | specification | measured | run, commit |
|---|---|---|---|
| cells added or moved | at most 300 | 17 added (2 flops, 15 SLVT gates), none moved or removed | signoff-8 (4ca217a) build, route-13 (c8ec7ba) |
| macros, pins, outline, clock tree, placement | unchanged | unchanged (frozen check 7 of 7; the two new flops are listed new clock-tree sinks) | signoff-8 (4ca217a) |
| grant loop with the rule | slack at least 0 at SS | +117.4 ps in the flow | route-13 ECO stage (3d8570d) final report |
| setup / hold | slack at least 0 | +48.1 ps at SS / +5.6 ps at FF | signoff-8 (4ca217a) |
| parasitics | every loaded net annotated | passed at SS, TT and FF | signoff-8 (4ca217a) |
| IR drop, power | at most 2% per rail | 1.67% / 1.69%, 183.0 mW | signoff-8 (4ca217a) |
| DRC, LVS, equivalence, RTL comparison, gate-level simulation | clean, pass | passed; 0 judged DRC violations on the 233 of 1,161 windows checked (120,060 stock markers not judged) | signoff-8 (4ca217a) |
| bench and coverage | pass, 90% | pass, 99.8% of lines, 99.2% of branches | signoff-8 (4ca217a) |
| mutants | 85% of all, 70% in control logic | 27 of 30 (90%) by the design's own bench alone, 17 of 20 (85%) in control logic; in signoff-7 the check could not start on the `rmw_win` bench fault, fixed in f5e6ec8 (fn8) | signoff-8 (4ca217a) |
| LLR backpressure | both revisions measured | longest stall 92 cycles (backtoback) | signoff-8 (4ca217a) bench |
| scan chains, reset from X, targets | pass | all pass, chain 11 at 2,565 | signoff-8 (4ca217a) (`make signoff-eco`'s own checks) |

## Closed and open

Release 1.0, base revision (signoff-8): every check of the sign-off
command passed but the mutation bar, and the project's own targets,
scan-shift and reset-from-X checks passed. Open in `signoff/pending`:
`cobourg_ldpc:mutants:all`, 25 of 30 (83.3%, at least 85), with the
attempts above.

Release 1.0, ECO revision (signoff-8): SIGNOFF PASS, 29 checks passed, and the own checks passed (targets 19 of 19, scan shift through 16 chains with chain 11 at 2,565, reset from X on 6 outputs). `--release`: SIGNOFF PASS, 30 checks passed.

Release 1.1 (main): scan chains ordered by clock leaf; layout route-14 and
its ECO built, and the project's own checks of both revisions pass. Open:
its whole sign-off run, so its sign-off figures (setup, hold, power on the
workload, IR, DRC) and its verdicts; then `--release` on each revision that
passes.

Known weaknesses:

- The ECO bench cannot put a load's win on a combiner write followed by a
  read of the same word: outside a clear a bank is never busy three cycles
  running, so three refusals in a row come only from a clear. The run
  `rmw_win` counts the load's meetings with read-modify-writes (140, at
  most two refusals in a row, no win), and the specification says the two
  read-modify-write rows of the ECO rule cannot arise (eco-bench-4). That
  run sits in an extra bench, which counts in the coverage check but not at
  a release, and the held-request address and write-flag assertions have
  not been seen to fail.
- The `pready` arc from `presetn` and every reset arc in shift have no
  bound inside the block, because their output delays exceed the longest
  bound that the specification allows (one core period). The integration
  notes give their delays and ask the parent to treat them as asynchronous.
- Release 1.0's hold at FF is +5.6 ps at sign-off, and 11,835 of its
  15,117 hold buffers sit on scan hops between two clock leaves, because
  the chains are stitched before the tree (scan-hops-1). Release 1.1 orders
  them by leaf (route-14: 397 scan buffers of 1,948), not yet signed off.
- In route-14 the final report's default-activity power of the standard
  cells is 8.6 mW above route-13's, with 1,603 more SLVT cells; the cause is
  not found, and the workload's power has not been measured on it.
- The DRC deck of the sign-off command runs on a sample of the die's
  windows (see Release 1.0); the rest of the die is not checked by it.
- The views of both revisions have not been read by a parent. The timing
  models leave out the exceptions with an end list, so they can only be
  tighter.
- The path report and the final report read the port paths' hold up to
  about 1 ps apart; sign-off's own figures are the ones given above.

The RTL was frozen at the tag `rtl-freeze` (commit d36c6ab). Three changes
followed: the reset bypass cell of commit 687ae73, which answers signoff-2's
crossing check, the combiner's packed register arrays of commit 4fe0b7d,
which let the RTL comparison pair its registers, and the arbiter's
load-priority flip-flop of commit edbaa2c, which makes room for the ECO.
The trace-match table of the verification plan and of the integration notes
shows each RTL change cycle-exact over the full workload (66,822 cycles
each).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, integration notes, review table, verification plan with the trace match of each RTL change, combining rate |
| `rtl/` | RTL, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, cycle model, case generator |
| `tests/cases/` | test vectors written by the case generator |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, power grid, scan, clock-tree and layout scripts |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |

## Running

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Verilator, Yosys, OpenROAD-flow-scripts with the ASAP7
platform, Python 3.11 with numpy and the PyPI package `py3gpp`. The synthesis,
layout, simulation and equivalence tools and the step each runs are listed in
`tools/README.rst`.

- `make ci CI_JOBS=4 NUM_CORES=4` is the test command: model tests, case
  regeneration check, the sign-off command's lock, design, bench and
  mutation checks, synthesis and the flow through placement with its checks,
  the floorplan check's and the scan order's self-tests, the early sign-off
  and the equivalence check. The steps run side by side
  where they allow, each with its log in `build/flow/ci/steps`, and the run
  ends with a table of each step's result and time. It refuses thread counts
  that would take more than 15 cores together (`CI_CORES`).
- `make place`, `make route`, `make gds`: the layout stages.
- `make path-report` and `make congestion-report`: the worst setup and hold
  paths by group at SS and FF, and the global-route congestion by layer and
  repair step, of a routed layout, for the run records.
- `make views`: the hand-off views (GDS, abstract LEF, Liberty at SS, TT and
  FF, netlist, SPEF and the constraints of both modes) of the base revision
  in `build/flow/views` and of the ECO revision in `build/flow/views_eco`.
  What chip integration needs beside them is in the integration notes
  (Cobourg-LDPC integration notes).
- `make hold-classes`: the hold buffers of the tree's and the routed database
  by endpoint class, with the slack of the endpoints they delay.
- `make scan-hops`: every scan hop with the clock leaf of each end, its hold
  buffers and its shift-mode hold slack, on the routed layout and on the
  tree with the scan hops' buffers taken out.
- `make scan-order-selftest`: the scan order step (`flow/scan_order.tcl`,
  run after the clock tree) on the placed database, and two fault copies
  that its own checks must stop; CI runs it.
- `$PYTHON_EXE scripts/drc_windows.py FOLDER...`: how many distinct die
  windows several `--only drc --seed N` runs of the sign-off command ran on,
  and each run's markers.
- `make picture`: the floorplan picture above, from the routed DEF.
- `make eco-rtl`, `make eco-bench`: the ECO revision's sources (the patches
  in `eco/` applied to a copy under `build/eco`) and its bench and coverage.
- `make eco`: the ECO revision, rebuilt from the base's routed database
  (see below). `make grant-loop` times the grant loop of a routed variant,
  one corner a session.
- `make signoff`: rebuilds both revisions from a clean checkout
  (`signoff-build`: synthesis, the base layout, the ECO stage and both
  revisions' views, about 11 minutes at eight threads), then runs for each
  revision the whole sign-off with `--record` (which rewrites
  `runs/signoff.csv`) and the targets check and the scan-shift and
  reset-from-X netlist simulations (`signoff-base`, then `signoff-eco`).
  In signoff-8 (release 1.0) the whole target took 4 hours 2 minutes: the
  base's sign-off command 111 minutes and the ECO's 115 minutes at
  `SIGNOFF_JOBS=4`, with layout trials and CI beside them. Each command's
  own process reaches about 20 GB beside its timing sessions, so the two
  run one after the other; runs beside them need a high OOM score, as the
  out-of-memory killer ended two DRC draws started beside the ECO's.

### Making the ECO revision

`make eco` needs the base's routed database (`make gds` first) and
rebuilds nothing of the base. It applies `eco/rtl.patch` to a copy of the
RTL and synthesizes it under `build/eco/flow`. `scripts/eco_patch.py` then
compares that netlist with the base's synthesis and routed netlist, and
writes the edit list: the new registers, the new gates of their logic (each
input taken from a layout net of the same value where one exists, checked
in two random draws), and the pins to reconnect. `flow/eco.tcl` applies the
list to a copy of the base's `6_final.odb` as the layout variant `eco`. New
gates take the SLVT flavour of their cell, since the stage runs no repair. It
places the new cells in the spine between the macro rows with every other
cell locked, clocks the new flops from the nearest clock-tree leaf, makes
them scan registers behind the nearest register of that leaf (since release
1.1's chains run leaf by leaf; release 1.0 took the nearest register of any
leaf), routes only the touched nets and fills. It fails when more than 300 cells are added or moved. The final
report and the GDS of the variant follow, and `make views-eco` writes its
views.

