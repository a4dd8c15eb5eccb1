# Cobourg-LDPC

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem: one flat hard block in ASAP7 at 1.06 GHz
with 24 SRAM macros. It adds the repeated copies of a transport block into
combining memory, each from its own redundancy version, and at checkpoints
decodes the sums with 64-lane layered offset min-sum on either NR base graph
(lifting sizes up to 176 on BG1 and 192 on BG2), then checks the CRC.

![layout](doc/layout.png)

The floorplan of route-4: combining macros green, APP macros yellow, row-state
macros cyan, and the standard cells as placement density in 5 um bins.

**Status: not signed off.** See "Closed and open" below.

## Targets

Each figure names its run and the commit it came from. Route-4 is the
current RTL (commit 687ae73) laid out by the flow of commit ff4039a; the
sign-off command ran every check on it but DRC, routing, the timing audits
and mutation, one group at a time (`--only`). Signoff-2 is a whole sign-off
run on route-3, the frozen RTL of commit d36c6ab laid out by the flow of
commit 366505b. The SRAM views are typical-only, so their timing and power
are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 | bench workload run in CI, commit 1255825 |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | met in both modes at every corner; flow: +27.8 ps SS, +201.8 ps FF | route-4, ff4039a |
| setup, whole sign-off run | slack at least 0 | +29.9 ps, worst of all corners and modes | signoff-2, 366505b |
| hold at FF, 8 ps uncertainty | slack at least 0 | met in both modes at every corner; flow: +11.1 ps FF, +24.1 ps SS | route-4, ff4039a |
| hold, whole sign-off run | slack at least 0 | +5.2 ps, worst of all corners and modes | signoff-2, 366505b |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.71% VDD, 1.75% VSS | route-4, ff4039a |
| power on the workload | none | 183.4 mW | route-4, ff4039a |
| cells | planned 65,000, 130,000 in the locked limits | 144,949 after synthesis (over 130,000), 196,635 logic cells with tree and repair buffers | route-4, ff4039a |
| outline | 1.6:1, long edge south, 46% at the start | 425.6 x 267.5 um, 1.591:1, 46% at the floorplan, 52.8% final | route-4, ff4039a |
| SLVT share | at most 28% of cells | 5.6% (11,026 of 196,635) | route-4, ff4039a, `make check-targets` |
| signal layers | M1 to M7 | M2 to M7, supply pins on M9 | route-4, ff4039a, `make check-targets` |
| pin order | demodulator bit order on the south edge; APB, clocks, resets and test west | 327 ports as `flow/pin_order.txt` gives | route-4, ff4039a, `make check-targets` |
| clock tree at SS | skew within the command's bar | checks passed; 395 ps mean insertion, 423 ps latest | route-4, ff4039a |
| DRC | no class of error beyond a stock block's | router 0 markers (route-4); DRC deck, no marker in a judged rule (signoff-2) | route-4, ff4039a; signoff-2, 366505b |
| LVS | clean | passed | route-4, ff4039a |
| crossings, RTL comparison, equivalence | pass | passed | route-4, ff4039a |
| coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | CI, 1255825 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 in control logic | CI, 1255825 |
| ECO reserve | about 100 ps in the grant loop, about 300 cells free in the spine | 89.8 ps (short); 1,140 um2 free, about 7,400 cells | route-4 final report, ff4039a |
| LLR acceptance, back-to-back beats | derived in doc/combining_rate.rst | 0.980 beats a cycle | bench backtoback run in CI, 1255825 |
| scan chains | 16 by location, none crossing clocks | all 16 flushed in the netlist simulation | route-4, ff4039a, `make scan-shift` |
| control outputs after reset from X | known | all six known, handshakes low in reset | route-4, ff4039a, `make netlist-reset` |

## Closed and open

The design is **not signed off**: no run has given SIGNOFF PASS yet.

Closed on route-4 (commit ff4039a): setup and hold at every corner in both
modes, slew and capacitance, the clock checks, crossings, the RTL
comparison, equivalence, LVS, gate-level simulation, power and IR drop,
size, structure, placement, grid and macro checks, and the project's
scan-shift, reset-from-X, targets and centre-cut checks. Closed in CI
(commit 1255825): all twelve bench runs, coverage and mutation. The whole
run signoff-2 on route-3 passed DRC, routing and the timing audits, which
have not run on route-4.

The combiner's register arrays are now packed vectors, so the RTL
comparison pairs each of their registers by name and the combiner is no
longer listed under `[[retimed]]`. On a netlist of the current RTL
(synthesis and floorplan, not routed) the comparison passes with 38,466 of
38,490 next states proved, the combiner's all among them. The other 24
(`u_output_unit.crc`) rest on random runs. Route-4 was laid out from the
earlier RTL, whose array registers carry other names, so the comparison
and equivalence have to be repeated on the next layout.

Open, each with its figure in `signoff/pending`: the cell count above
130,000, the grant loop at 89.8 ps against about 100, and the run record,
which holds signoff-2 while route-4 has had no whole recorded run. A known
weakness: the scan stitch inserts no buffer at the scan outputs, and
signoff-2 failed the port-buffer check at `scan_out[15]`; route-4 has a
buffer there and passes, but the flow does not ask for one. The functional
ECO revision has a stage (`make eco`) and a first run on route-4 with the
draft rule (`runs/eco-1.rst`): 549 cells against a budget of 300, and the
grant loop at -629.2 ps before any repair.

The RTL was frozen at the tag `rtl-freeze` (commit d36c6ab). Two changes
followed. The reset bypass cell of commit 687ae73 answers signoff-2's
crossing check, and the packed register arrays of the combiner let the RTL
comparison pair its registers. Both are shown cycle-exact by the port-trace
match (66,822 cycles). The layout picture is route-4's.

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
- `make picture`: the floorplan picture above, from the routed DEF.
- `make eco-edits`, `make eco`, `make grant-loop`: the ECO edit list, the ECO
  stage on the routed base and the grant loop timed one corner a session.
- `make signoff`: rebuilds every stage from a clean checkout and runs the
  whole sign-off.
