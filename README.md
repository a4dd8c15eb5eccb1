# Cobourg-LDPC

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem: one flat hard block in ASAP7 at 1.06 GHz
with 24 SRAM macros. It adds the repeated copies of a transport block into
combining memory, each from its own redundancy version, and at checkpoints
decodes the sums with 64-lane layered offset min-sum on either NR base graph
(lifting sizes up to 176 on BG1 and 192 on BG2), then checks the CRC.

![layout](doc/layout.png)

The floorplan of route-9: combining macros green, APP macros yellow, row-state
macros cyan, and the standard cells as placement density in 5 um bins.

**Status: not signed off.** The whole run signoff-5 of the base revision
(commit b73cb17) ended SIGNOFF OPEN: all 25 checks that ran passed but two,
each under its row in `signoff/pending`. One is the locked die-aspect goal,
whose formula names figures that the sign-off command does not measure
(the die measures 1.591, inside 1.58 to 1.62). The other is the mutation
bar, which one mutant misses that no input of the base revision can reach.
The ECO revision's sign-off run was still going at this landing; its
parasitics check had failed on seven nets that the ECO stage touched.
Release 1.0 is not made. See "Closed and open" below.

## Targets

Each figure names its run and the commit it came from. Signoff-5 is
`make signoff-build` and `make signoff-base` on a clean checkout of commit
b73cb17 (synthesis, the base layout route-9, the ECO stage, the views of
both revisions, the sign-off command with `--record` and the project's own
checks), recorded in `runs/signoff-5.rst`. The later commits change only
documents and run records. The SRAM views are typical-only, so their timing
and power are estimates.

Base revision:

| target | specification | measured | run, commit |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 | signoff-5 bench, b73cb17 |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | +29.8 ps, worst of both modes and all corners (func, SS) | signoff-5, b73cb17 |
| hold at FF, 8 ps uncertainty | slack at least 0 | +0.9 ps, worst of both modes and all corners (a scan hop at FF) | signoff-5, b73cb17 |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.51% on VDD, 1.70% on VSS (11.9 mV) | signoff-5, b73cb17 |
| power on the workload | none | 182.8 mW (macros 136.1 mW) | signoff-5, b73cb17 |
| cells | 290,000 in the locked limits (twice the frozen RTL's 145,000) | 143,773 after synthesis; 179,403 logic cells with tree and repair buffers | signoff-5 (route-9), b73cb17 |
| die area and aspect | 112,500 to 115,000 um2; 1.58 to 1.62 | 425.2 x 267.25 um = 113,635 um2 (goal passed); 1.591 (goal in error, see below) | signoff-5, b73cb17 |
| SLVT share | at most 28% of cells | 5.3% (9,447 of 179,403) | signoff-5, `make check-targets` |
| hold buffers | no target; class by class at the cause | 15,927 (8.9% of logic cells), against 31,520 on route-4 | route-8 (edbaa2c, ea90734), `make hold-classes`; route-9 the same |
| signal layers | M1 to M7 | M2 to M7, supply pins on M9 | signoff-5, `make check-targets` |
| pin order | demodulator bit order on the south edge; APB, clocks, resets and test west | 327 ports as `flow/pin_order.txt` gives, unchanged since RTL freeze | signoff-5, `make check-targets` |
| port buffers | a buffer at every digital port | passed (three put back after repair by the flow) | signoff-5, b73cb17 |
| DRC, LVS | clean | 0 violations in the judged rules (120,314 markers of the stock deck not judged); router 0 markers; LVS passed | signoff-5, b73cb17 |
| crossings, RTL comparison, equivalence | pass, with no retimed entry | passed | signoff-5, b73cb17 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff-5, b73cb17 |
| mutants | 85% of all, 70% in control logic | 25 of 30 (83.3%, open), 17 of 20 in control logic (85%) | signoff-5, b73cb17 |
| ECO reserve | about 100 ps in the grant loop, about 300 cells free in the spine | 97.6 ps in the base with the rule's win term already in it; 1,073 um2 free, about 6,700 cells | route-9 final report, b73cb17 |
| scan chains | 16 by location, none crossing clocks | all 16 flushed in the netlist simulation | signoff-5 (`make scan-shift`) |
| control outputs after reset from X | known | all six known, handshakes low in reset | signoff-5 (`make netlist-reset`) |
| CI time | about 20 minutes | 19.6 minutes at four cores (commit 6f6629e); 28.1 minutes at two and three cores beside a sign-off run (commit 5a606ba, CI PASS) | ci-6f6629e, ci-5a606ba |

ECO revision (the base layout with the ECO stage):

| target | specification | measured | run, commit |
|---|---|---|---|
| cells added or moved | at most 300 | 15 added, none moved or removed | eco-2 (ea90734), and the same in signoff-5's build (b73cb17) |
| macros, pins, outline, clock tree, placement | unchanged | unchanged (frozen check 7 of 7; the two new flops are new clock-tree sinks, listed) | signoff-4 ECO run (ea90734) and signoff-5 ECO run (b73cb17) |
| grant loop with the rule | slack at least 0 at SS | +47.2 ps (flow, one session a corner: +46.1 ps on eco-2) | signoff-5 build's final report, b73cb17; eco-2, ea90734 |
| setup / hold | slack at least 0 | +23.3 ps at SS / +2.4 ps at FF in the flow, as the base | signoff-5 build's final report, b73cb17 |
| mutants | 85% of all, 70% in control logic | 27 of 30 (90%), 17 of 20 (85%), survivor 12 now caught at the ports | eco-bench-3, 6590eca |
| bench and coverage | pass, 90% | pass, 99.8% of lines, 99.2% of branches | eco-bench-3, 6590eca |
| LLR backpressure | both revisions measured | longest stall 92 cycles in both (backtoback) | eco-bench-2, c82140b |
| scan chains, reset from X, targets | pass | all pass, chain 11 at 2,565 | signoff-4's build, ea90734 (`make signoff-eco`'s own checks) |
| sign-off | SIGNOFF PASS | running at this landing: 15 checks passed (frozen, equiv, bench, slack, electrical among them), parasitics failed on 7 nets that the ECO stage touched | signoff-5 ECO run, b73cb17 |

## Closed and open

The design is **not signed off**: no run has given SIGNOFF PASS.

Closed in signoff-5 (base revision, commit b73cb17, layout route-9):
design, bench, coverage, gate-level simulation, size, equivalence, the RTL
comparison with no retimed entry, structure, crossings, placement, macros,
grid, routing, power, IR drop, DRC, LVS, slack, corners, parasitics,
electrical (a buffer at every port), clocks, and the timing audits (sdc,
constrained, exceptions). In the same build: the targets check (19 of 19),
scan shift through all 16 chains and the reset from X, each with its fault
copy failing. The die-area goal passed (113,635 um2).

Open, each in `signoff/pending`:

- `cobourg_ldpc:goals:die_aspect` and `cobourg_ldpc_eco:goals:die_aspect`:
  the locked goal computes `width_um / height_um`, which the sign-off
  command does not measure, so the goal ends in error. The measured die is
  425.2 x 267.25 um, 1.591, inside 1.58 to 1.62, and the targets check
  passes the outline. The locked limit misstates the figure names; it is
  not the design that misses. Goals that only rename figures were tried in
  an included file and are computed after the locked goal, so they cannot
  serve it.
- `cobourg_ldpc_eco:parasitics`: in the ECO revision's sign-off run
  (signoff-5's build, b73cb17), 7 of 184,670 loaded nets have no or
  partial parasitics at every corner. All seven are nets that the ECO stage
  touched; the routed DEF has their wires. The cause is not found yet, and
  the rest of that run had not reported at this landing.
- `cobourg_ldpc:mutants:all` (run mutants-5 and signoff-5): 25 of 30 (83.3%, at least 85). The new
  survivor 12 is `free_entries >= 4` stuck at 0 in the base's win term,
  whose flag has next state 0 in the base revision, so no input reaches
  it. The check's proof cuts the flag's library flip-flop out and cannot
  show this. The other four are argued in the verification plan.

The ECO room is closed: the base now holds the rule's flag as a library
flip-flop with next state 0, and its grants read it, so the ECO stage adds
15 cells (2 flops and 13 gates) with one reconnected pin, against 549 cells
and a 629 ps miss before (eco-1). The `eco_grant_loop` row is removed.

Known weaknesses: hold at FF is +0.9 ps at sign-off, on an unbuffered scan
hop, so the scan class's 8 ps margin leaves about 1 ps after routing; the
scan stitch runs before the clock tree, so 12,170 of the 15,927 hold
buffers sit on scan paths; the ECO bench has no top-level run that puts a
load's win on a combiner write followed by a read of the same word; the
views have not been read by a parent. The reset bound (`set_max_delay`
from `rst_n` and `presetn`) reaches registers only, so the raw-reset
gating of `s_llr_tready`, `desc_ready`, `m_dec_tvalid` and `pready` is
untimed inside the block; the integration notes ask the parent to treat
those arcs as asynchronous. The trial of the ECO stage's first version also
showed that the project's targets check stopped at a clock inverter on a
scan chain; it now passes them.

The RTL was frozen at the tag `rtl-freeze` (commit d36c6ab). Three changes
followed: the reset bypass cell of commit 687ae73, which answers signoff-2's
crossing check, the combiner's packed register arrays of commit 4fe0b7d,
which let the RTL comparison pair its registers, and the arbiter's
load-priority flip-flop of commit edbaa2c, which makes room for the ECO.
The verification plan's trace-match table shows each RTL change
cycle-exact over the full workload (66,822 cycles each).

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
  the early sign-off and the equivalence check. The steps run side by side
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
- `make picture`: the floorplan picture above, from the routed DEF.
- `make eco-rtl`, `make eco-bench`: the ECO revision's sources (the patches
  in `eco/` applied to a copy under `build/eco`) and its bench and coverage.
- `make eco-edits`, `make eco`, `make grant-loop`: the ECO edit list from the
  patched RTL's synthesis, the ECO stage on the routed base and the grant
  loop timed one corner a session.
- `make signoff`: rebuilds both revisions from a clean checkout
  (`signoff-build`: synthesis, the base layout, the ECO stage and both
  revisions' views, about 11 minutes at eight threads), then runs for each
  revision the whole sign-off with `--record` (which rewrites
  `runs/signoff.csv`) and the targets check and the scan-shift and
  reset-from-X netlist simulations (`signoff-base`, then `signoff-eco`).
  The base's sign-off command took 109 minutes at `SIGNOFF_JOBS=4` in
  signoff-5. Each command's own process reaches about 17 GB beside its
  timing sessions, so the two run one after the other and nothing else
  large should run beside them.
