# Cobourg-LDPC

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem: one flat hard block in ASAP7 at 1.06 GHz
with 24 SRAM macros. It adds the repeated copies of a transport block into
combining memory, each from its own redundancy version, and at checkpoints
decodes the sums with 64-lane layered offset min-sum on either NR base graph
(lifting sizes up to 176 on BG1 and 192 on BG2), then checks the CRC.

![layout](doc/layout.png)

The floorplan of route-6: combining macros green, APP macros yellow, row-state
macros cyan, and the standard cells as placement density in 5 um bins.

**Status: not signed off.** The whole run signoff-3 passed 26 checks, DRC,
LVS, routing, timing at every corner in both modes, mutation and coverage
among them, and ended SIGNOFF FAIL on two items: a pending row that had
nothing left under it (removed since), and the locked die-aspect goal,
whose formula names figures that the sign-off command does not measure
(pending, with the measured 1.591). See "Closed and open" below.

## Targets

Each figure names its run and the commit it came from. Signoff-3 is the
whole sign-off run of commit 31f7d37: `make signoff` on a clean checkout
rebuilt synthesis, the layout (route-6) and the views and ran the project's
own checks; its sign-off command was stopped by the kernel's out-of-memory
killer 11 minutes in, while another run shared the machine, and the command
was then run again alone on that build with `-j 4 --record` (details in
`runs/signoff-3a.rst` and `runs/signoff-3.rst`). Commit 0b87a5e changed the scan stitch after that run
(supply connections of the scan output buffers); its layout, route-7, has a
routed DEF and netlist byte-identical to route-6's. The SRAM views are
typical-only, so their timing and power are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 | signoff-3 bench, 31f7d37 |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | +25.7 ps, worst of both modes and all corners (func, SS) | signoff-3, 31f7d37 |
| hold at FF, 8 ps uncertainty | slack at least 0 | +5.9 ps, worst of both modes and all corners (FF) | signoff-3, 31f7d37 |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.74% worst rail (12.2 mV) | signoff-3, 31f7d37 |
| power on the workload | none | 183.6 mW (macros 136.2 mW) | signoff-3, 31f7d37 |
| cells | 290,000 in the locked limits (twice the frozen RTL's 145,000) | 144,808 after synthesis; 181,181 logic cells with tree and repair buffers | route-6, 31f7d37 |
| die area and aspect | 112,500 to 115,000 um2; 1.58 to 1.62 | 425.574 x 267.484 um = 113,834 um2 (goal passed); 1.591 (goal in error, see below) | signoff-3, 31f7d37 |
| SLVT share | at most 28% of cells | 7.2% (13,125 of 181,181) | route-6, `make check-targets` in signoff-3 |
| hold buffers | no target; class by class at the cause | 15,286 (8.4% of logic cells), against 31,520 on route-4 | route-6, `make hold-classes` |
| signal layers | M1 to M7 | M2 to M7, supply pins on M9 | route-6, `make check-targets` |
| pin order | demodulator bit order on the south edge; APB, clocks, resets and test west | 327 ports as `flow/pin_order.txt` gives, unchanged since RTL freeze | route-6, `make check-targets` |
| DRC, LVS | clean | 0 violations in the judged rules (119,273 markers of the stock deck not judged); router 0 markers; LVS passed | signoff-3, 31f7d37 |
| crossings, RTL comparison, equivalence | pass, with no retimed entry | passed | signoff-3, 31f7d37 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | signoff-3, 31f7d37 |
| mutants | 85% of all, 70% in control logic | 26 of 30 (86.7%), 17 of 20 in control logic (85%); survivors listed in the verification plan | signoff-3, 31f7d37 |
| ECO reserve | about 100 ps in the grant loop, about 300 cells free in the spine | 107.1 ps in the base; 1,005 um2 free, about 6,300 cells. With the rule in (route-4, no repair): -629.2 ps and 549 cells | route-6 final report; eco-1 |
| scan chains | 16 by location, none crossing clocks | all 16 flushed in the netlist simulation | signoff-3 (`make scan-shift` in `make signoff`) |
| control outputs after reset from X | known | all six known, handshakes low in reset | signoff-3 (`make netlist-reset` in `make signoff`) |
| CI time | about 20 minutes | 19.6 minutes at four cores (commit 6f6629e) | ci-6f6629e |

## Closed and open

The design is **not signed off**: no run has given SIGNOFF PASS.

Closed in signoff-3 (commit 31f7d37, layout route-6): design, bench,
coverage, mutation, gate-level simulation, size, equivalence, the RTL
comparison with no retimed entry, structure, crossings, placement, macros,
grid, routing, power, IR drop, DRC, LVS, slack, corners, parasitics,
electrical (a buffer at every port, scan outputs included), clocks, and
the timing audits (sdc, constrained, exceptions). In the same `make
signoff`: the targets check (19 of 19), scan shift through all 16 chains
and the reset from X, each with its fault copy failing as it must. The
die-area goal passed (113,834 um2).

Open, each in `signoff/pending` with its figure:

- `cobourg_ldpc:goals:die_aspect`: the locked goal computes `width_um /
  height_um`, which the sign-off command does not measure, so the goal ends
  in error. The measured die is 425.6 x 267.5 um, 1.591, inside 1.58 to
  1.62, and the targets check passes the outline. The locked limit
  misstates the figure names; it is not the design that misses.
- `eco_grant_loop`: the base's grant loop has 107.1 ps at SS (route-6),
  but with the ECO rule put into a copy of route-4 by the ECO stage, before
  any repair, the loop misses by 629.2 ps and the edits take 549 cells
  against the 300 allowed (run eco-1). No room has been made in the base.

The run record row that signoff-3 failed on had nothing left under it and
is removed; `runs/signoff.csv` now holds signoff-3's figures.

Known weaknesses: the scan stitch runs before the clock tree, so 11,829 of
the 15,286 hold buffers still sit on scan paths; 7 mutants survive the
current draw, one of them (29, the descriptor's scan size) with neither a
test nor an argument; the ECO bench lacks the directed cases of review
findings 1, 3 and 7; the views have not been read by a parent. On re-reading the
constraints: the reset bound (`set_max_delay` from `rst_n` and `presetn`)
reaches registers only, so the raw-reset gating of `s_llr_tready`,
`desc_ready`, `m_dec_tvalid` and `pready` is untimed inside the block, which
the SDC's comment does not say; the integration notes ask the parent to
treat those arcs as asynchronous. The `[[crossing]]`, `[[allow]]` and
`[[inserted]]` entries were read again and their reasons hold; the
`[[allow]]` count matches the 33 unread input bits that sign-off lists.

The ECO revision has its RTL and test patches (`eco/`), its specification,
a passing bench and coverage run (eco-bench-2), the ECO stage and the
grant-loop timing (eco-1), but no layout that meets timing or the cell
budget, no sign-off, and no views. Release 1.0 is not made.

The RTL was frozen at the tag `rtl-freeze` (commit d36c6ab). Two changes
followed: the reset bypass cell of commit 687ae73, which answers signoff-2's
crossing check, and the combiner's packed register arrays of commit 4fe0b7d,
which let the RTL comparison pair its registers. The verification plan's
trace-match table shows each RTL change cycle-exact against the RTL before
it over the full workload (66,822 cycles each).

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
  FF, netlist, SPEF and the constraints of both modes) in `build/flow/views`.
  What chip integration needs beside them is in the integration notes
  (Cobourg-LDPC integration notes).
- `make hold-classes`: the hold buffers of the tree's and the routed database
  by endpoint class, with the slack of the endpoints they delay.
- `make picture`: the floorplan picture above, from the routed DEF.
- `make eco-edits`, `make eco`, `make grant-loop`: the ECO edit list, the ECO
  stage on the routed base and the grant loop timed one corner a session.
- `make signoff`: rebuilds every stage from a clean checkout, runs the whole
  sign-off with `--record` (which rewrites `runs/signoff.csv`), then the
  targets check and the scan-shift and reset-from-X netlist simulations. A
  whole run takes about three hours at `SIGNOFF_JOBS=4`; in signoff-3 the
  command's own process reached 16 GB beside its timing sessions of about
  4 GB each, so run nothing else large beside it.
