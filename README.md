# Cobourg-LDPC

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem, one flat hard block in ASAP7 at
1.06 GHz with 24 SRAM macros. It adds the repeated copies of a transport
block into combining memory, each from its own redundancy version. At
checkpoints it decodes the sums with 64-lane layered offset min-sum on
either NR base graph (lifting sizes up to 176 on BG1 and 192 on BG2) and
checks the CRC. The ECO revision shares the base's floorplan and adds the
arbiter's refusal rule (Cobourg-LDPC specification, ECO revision). Up to
release 1.2 it adds 17 cells to the base; from release 1.3 on it is wired
on the base's spare cells and changes the metal layers alone.

![layout](doc/layout.png)

Release 1.3's base layout (whole run signoff-12): combining macros green,
APP macros yellow, row-state macros cyan, the standard cells as placement
density in 5 um bins, and the 25 spare-cell clusters as magenta marks.

## Release 1.3

Release 1.3 is commit **98f6985**. Against release 1.1 it brings three
changes:

- two RTL mends, in both revisions. A first copy taken while another tag
  is released gets the lowest fit of one table state, never a false code 2
  (commit 4c70820). The stream ports and the units behind them leave reset
  in the same cycle, whichever way the synchronizer's first flop resolves
  the release, and the ports open one `clk` cycle later than before
  (commit 8d69ad5). Both are tested by the bench `release_race_tb`
  (Cobourg-LDPC verification, Release races), which fails on the RTL
  before the mends;
- a field of 854 spare cells in 25 clusters in the base layout
  (Cobourg-LDPC specification, Spare cells);
- the ECO revision as a metal-only change (`make eco-metal`): the rule's
  gates, a buffer and 2 flip-flops are wired from 15 spares of the grant
  clusters, 47 nets are rerouted on M2 to M7, and no cell is added, moved
  or removed.

The record is the whole run signoff-12 on a clean clone (run record
runs/signoff-12.rst). Its layouts were built by `make signoff-build
NUM_CORES=8` at commit 8d69ad5 (base `6_final.def` MD5 90960250..., ECO
7c9a5815...). The ECO revision's sign-off and own checks ran at 8d69ad5
(`make signoff-eco SIGNOFF_JOBS=4`), and the base's at 98f6985 (`make
signoff-base`), whose RTL differs from 8d69ad5's in one comment and whose
configurations add the race bench. The die moved with the RTL to
425.074 x 267.171 um (113,567 um2, aspect 1.591); the pin order is
unchanged (Cobourg-LDPC integration notes, Outline and pins). The commits
after 98f6985 change documents, run records and, in the flow settings, the
1.15 GHz grade's outline; every figure of release 1.3 here comes from
signoff-12.

| revision | verdict | open rows |
|---|---|---|
| base | **SIGNOFF PASS**: 29 checks passed (mutants 26 of 30, 86.7%) | none |
| ECO | **SIGNOFF PASS**: 29 checks passed (frozen 7 of 7, 0 cells added or moved) | none |

`signoff run signoff/cobourg_ldpc.toml -D build=build/flow -j 4 --release
--out build/flow/release_cobourg_ldpc` on the same build (02:06 to 03:39)
gave **SIGNOFF PASS** under the release bars: 29 checks passed, the record
check finding 17 of 17 figures within `runs/signoff.csv`. The base
revision of release 1.3 is released. The ECO revision's release run
was killed twice by the kernel's out-of-memory killer, each time beside a
run of the base, and has not run alone, so the ECO revision of release 1.3
is signed off and not released.

Targets of both revisions:

| target | specification | measured | run, commit |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 (1.41 us at 943 ps) | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) bench |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | +27.9 ps in both (func; shift +166.9 ps) | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| hold at FF, 8 ps uncertainty | slack at least 0 | +6.0 ps base, +6.1 ps ECO (func and shift) | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| static IR drop | at most 2% per rail | 1.54% on VDD, 1.71% on VSS (12.0 mV) in both | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| power on the workload | none | 182.3 mW in both: standard cells 46.2, macros 136.1 | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| cells | 290,000 in the locked limits | 143,187 after synthesis (ECO 144,609), 167,377 placed | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| die area and aspect | 112,500 to 115,000 um2, 1.58 to 1.62 | 425.074 x 267.171 um = 113,567 um2, 1.591 | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| SLVT share | at most 28% of cells | 5.2% (8,674 of 167,377) | signoff-12 build (8d69ad5), `make check-targets` |
| hold buffers | none; class by class at the cause | 2,119 | signoff-12 build (8d69ad5), flow final report |
| signal layers, pins, port buffers | M1 to M7, pin order held, a buffer at every port | M2 to M7, 327 ports in order, passed | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5), `make check-targets` |
| port registers from the mean clock arrival | at most 47.15 ps (5% of 943) | 18.6 ps at FF in both | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| DRC, LVS | clean | 0 judged violations on the 233 of 1,161 windows checked (118,535 stock markers not judged); LVS passed | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| crossings, RTL comparison, equivalence, netlist simulation | pass | passed | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| coverage | 90% of lines and branches | 99.8% of lines; 98.9% of branches base, 99.1% ECO | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| mutants | 85% of all, 70% in control logic | 26 of 30 (86.7%) base, 27 of 30 (90%) ECO; 17 of 20 in control logic (85%) in both | signoff-12 base (98f6985), signoff-12 ECO (8d69ad5) |
| ECO cells added or moved | at most 300 | 0; 15 spares taken, 47 nets rerouted | signoff-12 ECO (8d69ad5) |
| grant loop at SS | about 100 ps of slack in the base | +105.5 ps base, +90.3 ps with the rule; hold +34.1 ps at FF | signoff-12 build (8d69ad5), `make grant-loop` |
| scan chains, reset from X, targets check | 16 chains flushed, control outputs known | passed on both revisions | signoff-12 build (8d69ad5), own checks of signoff-12 |
| CI time | about 20 minutes | 1,618 s (open) | ci-436a65c (436a65c) |

Setup is 20.8 ps under release 1.1's +48.7 ps. The worst path runs from
the descriptor unit's tag table to the region scan's limit register
(`tag_used[8]` to `stage2_limit[1]`, 25 stages, 826.5 ps of data), and its
capture clock arrives 36.1 ps early against 13 to 22 ps on release 1.2's
worst paths. The loss is not traced further (Known weaknesses).

## Release 1.2

Release 1.2 is commit **bb36dac**, the 1.15 GHz grade of the base revision
(`clk` at 869 ps, `signoff/cobourg_ldpc_fast.toml`, `make fast`) laid out
from release 1.1's RTL on release 1.1's footprint. Its record is the whole
run signoff-11 (`make signoff-fast` on a clean clone of bb36dac): **SIGNOFF
OPEN, not signed off**, 28 checks passed, open on the mutation bar alone
(25 of 30 caught under the row it had then). Setup +43.0 ps at SS, hold
+3.8 ps at FF, 198.4 mW, IR 1.89%, BG2 iteration 1.30 us. The release
notes give its targets (Cobourg-LDPC release notes, Release 1.2).

The grade has not been laid out from release 1.3's RTL. Release 1.2's
grade keeps release 1.1's die of 425.572 x 267.483 um. At the main line the
flow settings give the grade release 1.3's outline (425.074 x 267.171 um),
so that `make fast` would lay it out on the 1.06 GHz revisions' footprint
again; that has not been run.

## Release 1.1

Release 1.1 is commit **62fd4e5**, with its scan chains ordered by clock
leaf. Its record is the whole run signoff-9: the ECO revision **SIGNOFF
PASS** (29 checks) and released under `--release` (30 checks, record 19 of
19); the base **SIGNOFF OPEN** on the mutation bar alone (25 of 30). Setup
+48.7 ps at SS, hold +5.9 ps at FF, 182.9 mW, IR 1.67% / 1.69%. The
release notes give its targets and changes (Cobourg-LDPC release notes,
Release 1.1).

## Closed and open

Closed: both revisions of release 1.3 (98f6985) are signed off, with
SIGNOFF PASS in signoff-12, the base revision for the first time, and
`signoff/pending` is empty. Release 1.3's base revision is released
(`--release`, SIGNOFF PASS). Release 1.1's ECO revision (62fd4e5) and
release 1.0's (4ca217a) are released. The RTL faults of the region check
and of the reset release are mended in both revisions and tested.

Open:

- The 1.15 GHz grade has not been laid out or signed off from the mended
  RTL. Release 1.2 (bb36dac) stays its last whole run, with the faults of
  the RTL before the mends and release 1.1's die. Its pending row was
  dropped, since the grade's configuration on the mended RTL meets the
  mutation bar (run `so_fast_fn`, `--only lock,design,bench,coverage,mutants`).
- Setup of the base at sign-off is 20.8 ps under release 1.1's (see
  above); the spare field alone cost 14.9 ps in the flow, traced to
  repair's sizing (run spares-2, bac9248), and the rest is not traced.
- The ECO revision of release 1.3 has had no `--release` run to its end
  (two starts killed for memory beside the base's runs; run record
  signoff-12). Run alone on the same build it needs about 1.5 hours and
  20 GB.
- CI is over its aim of about 20 minutes: 1,618 s at the test command's
  setting beside a release run (ci-436a65c), nearly all of it the two
  configurations' mutation checks.

Known weaknesses:

- The core is sized from the synthesized area, so an RTL change moves the
  die and the pins by a fraction of a micron (0.5 um and 0.3 um at release
  1.3). A parent's floorplan has to follow each release's outline.
- The release race bench sees a region's base only through `STATUS`'s
  largest free range, runs the combining cases from the last LLR beat on,
  models a late first flop on the release edge only, and binds no model in
  the mutation check's flattened copy. A late LLR or output synchronizer
  alone failed none of its checks on the RTL before the mend.
- The ECO bench cannot make a load win against a read-modify-write, which
  the specification shows cannot arise.
- The `pready` arc from `presetn` and the reset arcs in shift are unbounded
  in the block (Cobourg-LDPC integration notes, Resets).
- The sign-off command's DRC deck runs on a sample of the die's 10 um
  windows, and the rest of the die is not checked by it.
- STATUS may show no busy bit for up to 3 cycles while a job passes from
  one unit to the next (Cobourg-LDPC interface, APB registers).
- `duplicates` shows small repeats between the flow scripts (the database
  preamble of the two ECO stages, the spine query in `flow/spares.tcl` and
  `flow/eco.tcl`), the test-mode bypass in `reset_sync` and
  `reset_sync_copy`, and the race bench's port declarations, design
  instance and APB tasks, which repeat the locked top-level bench's.
- The ECO stage's report lists 44 nets routed again, while the sign-off's
  frozen check counts 47 rerouted nets; the difference was not traced.
- The documents name the tags `rtl-freeze` and `rtl-first-pass` beside
  their commits (d36c6ab and 8b85ca2); the tags themselves are not part of
  what lands.
- No parent has read the views. The timing models leave out the exceptions
  with an end list, so they can only be tighter.

## Building and sign-off

The tools needed are the `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Verilator, Yosys,
OpenROAD-flow-scripts with the ASAP7 platform, the circuit simulator
ngspice with the kit's models (for `scripts/fill_leakage.py`), and Python
3.11 with numpy and `py3gpp`. The synthesis, layout, simulation and
equivalence tools and the step each runs are listed in `tools/README.rst`.

The test command is `make ci CI_JOBS=4 NUM_CORES=4`. It runs the model and
case checks, the sign-off command's function checks of the base
configuration (and the lock and design checks of the 1.15 GHz
configuration), the ECO revision's sources from `make eco-rtl` and the
function checks of the ECO configuration with its extra benches, synthesis,
placement and its checks, the self-tests, the early sign-off and the
equivalence check, and ends with a table of each step's result and time.
The function checks of the two configurations share the four cores of
`CI_JOBS`, two each, so the steps that run side by side stay within 15
cores. `CI_JOBS` must be at least 2.

- `make place`, `make route`, `make gds`: the layout stages in `build/flow`
- `make views`: the hand-off views of both revisions (Cobourg-LDPC
  integration notes, Hand-off views)
- `make eco-rtl`, `make eco-bench`: the ECO revision's sources, its bench
  and coverage
- `make eco-metal`: the ECO revision's layout on the base's spare cells,
  from the base's routed database; `make eco-spare-map` maps the change's
  gates onto the spare kinds and `make eco-metal-selftest` tests the stage's
  cell check. `make eco` is the earlier stage, which adds cells and routes
  on every layer. No build or CI step calls it; it made release 1.1's ECO
  revision and last ran at commit bb36dac, on the base without spares
- `make check-targets`, `make scan-shift`, `make netlist-reset`: the
  targets check, scan shift and reset from X on the netlist
- `make check-targets-selftest`, `make spare-cost`: the targets check on its
  fault copies of the routed DEF, and the spare field's area, leakage and
  clock power from the Liberty
- `make path-report`, `make path-report-place`, `make path-report-cts`,
  `make congestion-report`: worst paths by group, routed or with estimated
  wires, and global-route congestion
- `make path-report-signoff`, `scripts/path_limits.py`: the paths by group
  on the sign-off command's extracted wires, and what limits each worst
  path of its setup report
- `make hold-classes`, `make scan-hops`: hold buffers by endpoint class,
  and every scan hop by clock leaf
- `make grant-loop`, `make picture`: the grant loop of a routed variant,
  and the picture above
- `make fast`, `make fast-eco`, `make fast-footprint`: the 1.15 GHz grade's
  layout and views in `build/fast`, its ECO stage as a flow check, and its
  footprint against the base's
- `scripts/power_classes.py`, `scripts/fill_leakage.py`: workload power by
  class from the power check's instance table, and the fill's leakage from
  the kit's transistor models

`make signoff NUM_CORES=8 SIGNOFF_JOBS=4` rebuilds both 1.06 GHz
revisions from a clean checkout and runs the whole sign-off of each with
`--record`, then the own checks (about 4 hours; each sign-off command
needs about 20 GB, so runs beside it need a high OOM score). A revision
with SIGNOFF PASS is then run with `--release` on the same build, for
example `signoff run signoff/cobourg_ldpc_eco.toml -D build=build/flow -j 4
--release --out build/flow/release_cobourg_ldpc_eco`. `make signoff-fast`
does the same for the 1.15 GHz grade.

Release 1.3 is rebuilt by `make signoff NUM_CORES=8 SIGNOFF_JOBS=4` in a
clean clone checked out at 98f6985. signoff-12 built its layouts at
8d69ad5, whose RTL differs from 98f6985's by one comment.

Release 1.2's grade is rebuilt by `make signoff-fast NUM_CORES=8
SIGNOFF_JOBS=4` in a clean clone checked out at bb36dac, and release 1.1's
revisions by `make signoff` at 62fd4e5 or at bb36dac, whose 1.06 GHz
layouts are the same byte for byte.

Release 1.0 is rebuilt by `make signoff NUM_CORES=8 SIGNOFF_JOBS=4` in a
clean clone checked out at 4ca217a, with
`signoff/cobourg_ldpc_fast.limits.toml` taken from commit 603d8cc, since
the lock check now needs that file (Cobourg-LDPC release notes, Rebuilding
release 1.0).

## Repository layout

| folder | contents |
|---|---|
| `doc/` | specification, interface note, integration notes, review table, verification plan, combining rate |
| `doc/release-notes.rst` | release notes: each release's commit, whole run and targets |
| `rtl/` | RTL, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `tb/` | self-checking top-level testbench, the release race bench, and the netlist benches in `tb/netlist/` |
| `model/` | bit-exact reference model, cycle model, case generator |
| `tests/cases/` | test vectors written by the case generator |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, power grid, spare cells, scan, clock-tree and layout scripts |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |
