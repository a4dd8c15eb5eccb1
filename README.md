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

Release 1.1's base layout (route-14): combining macros green, APP macros
yellow, row-state macros cyan, and the standard cells as placement density
in 5 um bins.

## Release 1.3, in progress

This README is at the main line after release 1.2. Every figure below
names the run and the commit that gave it; the figures of release 1.2 come
from commit bb36dac and those of release 1.1 from 62fd4e5.

The main line now lays out the base revision with a field of 854 spare
cells in 25 clusters (Cobourg-LDPC specification, Spare cells), and builds
the ECO revision from it as a metal-only change (`make eco-metal`): the
rule's 14 gates, a buffer and 2 flip-flops are wired from 17 spares of the
grant clusters, and no cell is added, moved or removed. Neither revision of
release 1.3 has had a whole sign-off run, so nothing of it is signed off.

![layout with spares](doc/layout-spares.png)

The base with the field (layout spares-2, `make picture
PICTURE=doc/layout-spares.png`): the spare cells are the magenta marks,
four grant clusters at the load grants and the flag and 21 regional
clusters over the control units. Its figures so far, from the flow and
the sign-off command's checks alone:

| figure | release 1.1 (route-14, signoff-9) | base with the field | run |
|---|---|---|---|
| setup at SS, flow | +41.5 ps | +26.6 ps | spares-2 (bac9248), fast-2 (d609f0e) |
| hold at FF, flow | +6.7 ps | +6.7 ps | spares-2 (bac9248), fast-2 (d609f0e) |
| hold buffers | 1,948 | 1,637 | spares-2 (bac9248), fast-2 (d609f0e) |
| grant loop at SS, base / with the rule | +152.0 / +139.1 ps (all layers) | +118.9 / +116.1 ps (metal only) | eco-metal-4 (8f701ac), fast-2 (d609f0e) |
| the rule's ends at SS / FF | +158.5 / +30.2 ps | +198.8 / +68.7 ps | eco-metal-4 (8f701ac), fast-2 (d609f0e) |
| ECO cells added, moved, removed | 17, 0, 0 | 0, 0, 0; 47 nets rerouted on M2 to M7 | eco-metal-4 (8f701ac) |
| sign-off frozen and equiv checks alone on the ECO | passed (whole run) | frozen 7 of 7 with `base_layers`, equiv 6 of 6 | eco-metal-4 (8f701ac) |

The 1.15 GHz grade builds the same field (`make fast`; `make
fast-footprint` passes). Its signed-off state stays release 1.2: at this
release the grade carries the field without a whole run, and the sign-off
command's slack, clocks and electrical checks alone give setup +40.2 ps at
SS and hold +1.7 ps at FF on it (run fast-2).

The base with the field is 14.9 ps of setup short of route-14 in the flow.
The field itself leaves route-14's placement and clock tree as they were;
the loss is in timing repair's sizing and threshold choices, which one
unconnected cell alone moves by 12.6 ps (run record spares-2). The same
layout was rebuilt from this line's merge byte for byte (`6_final.def` MD5
2b3eda52...).

## Release 1.2

Release 1.2 is commit **bb36dac**. It adds the 1.15 GHz grade of the base
revision (`clk` at 869 ps, `signoff/cobourg_ldpc_fast.toml`, `make fast`):
the same RTL, outline, macros, pins, supply straps and port budgets as the
1.06 GHz base, laid out again. The 1.06 GHz revisions are release 1.1's,
and both of their layouts rebuild from bb36dac byte for byte. The grade's
record is the whole run signoff-11 (`make signoff-fast NUM_CORES=8
SIGNOFF_JOBS=4` on a clean clone of bb36dac), and every figure of the
grade below comes from it. The run record (runs/signoff-10.rst) has every
check, the worst paths and the table against release 1.1.

| configuration | verdict of signoff-11 | open rows |
|---|---|---|
| 1.15 GHz grade of the base | **SIGNOFF OPEN, not signed off**: 28 checks passed | `cobourg_ldpc_fast:mutants:all`: 25 of 30 mutants caught (83.3%, at least 85), the base's survivors |

Targets of the grade, where they differ from the base's:

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 869 ps (1.15 GHz) | 869 ps in both modes | signoff-11 (bb36dac) |
| BG2, Zc = 192, cycles an iteration | at most 2,000 | 1,494 (1.30 us at 869 ps) | signoff-11 (bb36dac) bench |
| setup at SS | slack at least 0 | +43.0 ps (func; shift +128.8 ps), no endpoint below zero | signoff-11 (bb36dac) |
| hold at FF | slack at least 0 | +3.8 ps (func and shift) | signoff-11 (bb36dac) |
| port registers from the mean clock arrival | at most 43.45 ps (5% of 869) | 31.5 ps | signoff-11 (bb36dac) |
| static IR drop | at most 2% per rail | 1.67% on VDD, 1.89% on VSS | signoff-11 (bb36dac) |
| power on the workload | none | 198.4 mW: standard cells 50.9, macros 147.5 | signoff-11 (bb36dac) |
| cells | 290,000 | 144,983 after synthesis, 166,839 placed | signoff-11 (bb36dac) |
| SLVT share | at most 28% of cells | 8.8% (14,755 of 166,839) | signoff-11 (bb36dac), `make check-targets` |
| hold buffers | none | 1,631 | fast-1 (b411621), the same layout |
| outline, macros, pins, supply grid | the base's | equal (frozen 4 of 4, `make fast-footprint`) | signoff-11 (bb36dac) |
| grant loop at SS | about 100 ps reserve | +117.1 ps; +114.5 ps with the ECO rule as a flow check | signoff-10 build (ff82fcb), the same layout |

## Release 1.1

Release 1.1 is commit **62fd4e5**. Its scan chains are ordered by clock
leaf after the clock tree, so hold repair no longer buffers scan hops
between two leaves. Its record is the whole sign-off run signoff-9
(`make signoff NUM_CORES=8 SIGNOFF_JOBS=4` on a clean clone of 62fd4e5,
from 02:53 to 06:28). Every verdict and sign-off figure below comes from that run.
The changes, the tables against release 1.0 and the commits after 62fd4e5
are in the release notes (Cobourg-LDPC release notes, Release 1.1). Those
commits add the 1.15 GHz grade and records; both 1.06 GHz layouts rebuild
from them byte for byte (base and ECO DEFs at commit b411621). The SRAM views are typical-only,
so timing and power that depend on them are estimates.

| revision | verdict of signoff-9 | open rows |
|---|---|---|
| base | **SIGNOFF OPEN, not signed off**: 27 checks passed | `cobourg_ldpc:mutants:all`: 25 of 30 mutants caught (83.3%, at least 85) |
| ECO | **SIGNOFF PASS**: 29 checks passed (mutants 27 of 30, 90%; frozen 7 of 7) | none |

`signoff run signoff/cobourg_ldpc_eco.toml --release` on the same build, with its own `--out` (06:28 to 07:59), gave **SIGNOFF PASS** under the release bars: 30 checks passed, the record check finding 19 of 19 figures within `runs/signoff.csv`. The ECO revision of release 1.1 is released. The base gave no SIGNOFF PASS, so it had no release run.

Targets of the base revision:

| target | specification | measured | run, commit |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 (1.41 us at 943 ps) | signoff-9 (62fd4e5) bench |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | +48.7 ps (func, SS; shift +200.6 ps) | signoff-9 (62fd4e5) |
| hold at FF, 8 ps uncertainty | slack at least 0 | +5.9 ps (func and shift, FF) | signoff-9 (62fd4e5) |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.67% on VDD, 1.69% on VSS (11.9 mV) | signoff-9 (62fd4e5) |
| power on the workload | none | 182.9 mW: standard cells 46.8, macros 136.1 | signoff-9 (62fd4e5) |
| cells | 290,000 in the locked limits | 144,935 after synthesis, 166,742 placed | signoff-9 (62fd4e5) |
| die area and aspect | 112,500 to 115,000 um2, 1.58 to 1.62 | 425.572 x 267.483 um = 113,833 um2, 1.591 | signoff-9 (62fd4e5) |
| SLVT share | at most 28% of cells | 7.0% (11,628 of 166,742) | route-14 (9e74bb1), `make check-targets` |
| hold buffers | none; class by class at the cause | 1,948, 397 of them on scan hops | route-14 (9e74bb1) |
| signal layers, pins, port buffers | M1 to M7, pin order held, a buffer at every port | M2 to M7, 327 ports in order, passed | signoff-9 (62fd4e5), `make check-targets` |
| DRC, LVS | clean | 0 judged violations on the 233 of 1,161 windows checked (118,951 stock markers not judged); LVS passed | signoff-9 (62fd4e5) |
| crossings, RTL comparison, equivalence, netlist simulation | pass | passed | signoff-9 (62fd4e5) |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff-9 (62fd4e5) |
| mutants | 85% of all, 70% in control logic | 25 of 30 (83.3%, open), 17 of 20 in control logic (85%) | signoff-9 (62fd4e5) |
| scan chains, reset from X | 16 chains flushed, control outputs known | passed | signoff-9 (62fd4e5), own checks |
| grant loop at SS | about 100 ps reserve | +152.0 ps base, +139.1 ps with the ECO rule | route-14 (9e74bb1) |
| CI time | about 20 minutes | 1,636 s at 2 and 3 cores beside a sign-off run | ci-02443d0 (02443d0) |

Targets of the ECO revision, where they differ from the base's:

| target | specification | measured | run, commit |
|---|---|---|---|
| cells added or moved | at most 300 | 17 added (2 flops, 15 gates), none moved or removed | signoff-9 (62fd4e5) |
| macros, pins, outline, clock tree, placement | unchanged | unchanged (frozen check 7 of 7) | signoff-9 (62fd4e5) |
| setup / hold | slack at least 0 | +48.7 ps at SS / +5.9 ps at FF | signoff-9 (62fd4e5) |
| power, IR drop | at most 2% per rail | 182.9 mW, 1.67% / 1.69% | signoff-9 (62fd4e5) |
| coverage, mutants | 90%; 85% of all, 70% in control logic | 99.8% of lines, 99.2% of branches; 27 of 30 (90%), 17 of 20 (85%) | signoff-9 (62fd4e5) |
| grant loop with the rule | slack at least 0 at SS | +139.1 ps in the flow | route-14 (9e74bb1) |

## Closed and open

Closed: release 1.0's ECO revision (commit 4ca217a) is released, and its
base is signed off on every check but the mutation bar (Cobourg-LDPC
release notes, Release 1.0). Release 1.1 (commit 62fd4e5): the ECO revision is signed off and
released (SIGNOFF PASS in signoff-9 and under `--release`), and the base
is signed off on every check but the mutation bar. Release 1.2 (commit
bb36dac): the 1.15 GHz grade passes every check but the mutation bar
(SIGNOFF OPEN in signoff-11) and is not signed off.

Open:

- The base revision's mutation bar, in both releases: 25 of 30 mutants
  caught. No legal input reaches the five survivors (Cobourg-LDPC
  verification, Mutation survivors); the row in `signoff/pending` carries
  the figure and the attempts.
- The 1.15 GHz grade (release 1.2) is open on the same mutation bar, under
  its own row `cobourg_ldpc_fast:mutants:all`; every other check passed in
  signoff-11. A first whole run, signoff-10 at ff82fcb, gave the same
  figures and SIGNOFF FAIL, because the grade's row was not in the pending
  list yet.
- The grade's ECO stage runs as a flow check only; on the grade it misses
  hold at FF by 5.3 ps on the scan hop between its two new flops, which
  landed on two clock leaves (run record signoff-10).
- Release 1.3 (section above), on the main line: the base with the spare
  field and the metal-only ECO revision have had no whole sign-off run and
  no `--release` run, and nothing of them is signed off. The base with the
  field meets setup by +26.6 ps in the flow, 14.9 ps under release 1.1's
  layout; its setup at sign-off against release 1.1's +48.7 ps is not
  measured yet. The README names no commit for release 1.3.
- CI runs the ECO configuration's function checks beside the base's, and
  is over its aim of about 20 minutes at the share measured: 3,125 s with
  one job for each function step and one core for each layout step, on
  six CPUs beside other runs (run ci-0f71e01). The mutation checks take
  nearly all of both function steps, and the two configurations share the
  cores of `CI_JOBS`. The test command's own setting was not measured. At two jobs the base's function step alone
  took 1,578 s and 1,636 s (runs ci-541752f and ci-02443d0), so CI is
  expected over the aim there as well.

Known weaknesses:

- The ECO bench cannot make a load win against a read-modify-write, which
  the specification shows cannot arise.
- The `pready` arc from `presetn` and the reset arcs in shift are unbounded
  in the block (Cobourg-LDPC integration notes, Resets).
- The sign-off command's DRC deck runs on a sample of the die's 10 um
  windows, and the rest of the die is not checked by it.
- The final report's default-activity power of route-14's standard cells is
  8.6 mW above route-13's. On the workload they take 0.1 mW less (run
  power-1); the default-activity figure was not split by class.
- The 1.15 GHz grade with the spare field holds hold at FF by only
  +1.7 ps at sign-off, on a scan hop between lanes (run fast-2); the cause
  of the 2.1 ps lost against release 1.2 was not traced.
- `duplicates` shows small repeats between the new flow scripts and older
  ones (the database preamble of the two ECO stages, the spine query in
  `flow/spares.tcl` and `flow/eco.tcl`).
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
  on every layer, kept for comparison and as a fallback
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
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, cycle model, case generator |
| `tests/cases/` | test vectors written by the case generator |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, power grid, spare cells, scan, clock-tree and layout scripts |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |
