# Cobourg-LDPC

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem: one flat hard block in ASAP7 at 1.06 GHz
with 24 SRAM macros. It adds the repeated copies of a transport block into
combining memory, each from its own redundancy version, and at checkpoints
decodes the sums with 64-lane layered offset min-sum on either NR base graph
(lifting sizes up to 176 on BG1 and 192 on BG2), then checks the CRC.

![layout](doc/layout.png)

**Status: not signed off.** See "Closed and open" below.

## Targets

Figures from run signoff-1 (a whole sign-off run on the first routed GDS,
RTL of commit 04b302b with the decoder of 5597f39) unless a row names
another run. The SRAM views are typical-only, so their timing and power are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 | testbench workload run, every commit from 8b85ca2 |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | +41 ps (TT +186, FF +230) | signoff-1 |
| setup at placement, frozen RTL | about -47 ps (5% of the period) | -50 ps, TNS -0.66 ns | place-2, commit d36c6ab |
| hold at FF, 8 ps uncertainty | slack at least 0 | -0.07 ps on one scan input | signoff-1 |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.81% (12.7 mV) | signoff-1 |
| power on the workload | none | 178.5 mW (136.2 mW macros) | signoff-1 |
| cells | planned 65,000, 130,000 in the locked limits | 130,339 logic cells (signoff-1); 143,925 after synthesis of the frozen RTL, over the 130,000 | signoff-1, place-2 |
| outline | 1.6:1, long edge south, 46% at the start | 414.5 x 260.6 um, 46% at the floorplan, 51.5% final | place-1, signoff-1 |
| signal layers | M1 to M7 | M2 to M7 used | signoff-1 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers; LVS passed | signoff-1 |
| clock skew at SS | within the command's bar | 35 ps, 352 ps insertion | signoff-1 |
| coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | signoff-1 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | mutation run of commit d0e7d3a |
| LLR acceptance, back-to-back beats | derived in doc/combining_rate.rst | 0.98 beats a cycle | testbench backtoback run |
| SLVT share | at most 28% of cells | 5.5% after synthesis | place-1 (synthesis netlist) |

## Closed and open

The design is **not signed off**: no run has given SIGNOFF PASS yet.

Closed: the RTL at full size passes all twelve testbench runs, the
mutation and coverage bars; the first routed layout meets setup at every
corner, DRC, LVS, routing, IR drop, power, clock, SDC and constraint checks
(signoff-1).

Open, each with its figure in `signoff/pending`: the equivalence of the
routed netlist with the current RTL (that layout predates the last RTL
edits), the reset crossing check on a layout of the new reset scheme, ten
slew violations, one hold miss of 0.07 ps at FF, the run record file, and the
project's own scan-shift, four-state netlist and target scripts, which are
not written yet. The functional ECO revision is not started.

The RTL is frozen at the tag `rtl-freeze` (commit d36c6ab), with the pin
order of `flow/pin_order.txt` and the outline above. Figures in this file
come from commit d36c6ab and earlier, as each row says; signoff-1 ran on an
earlier RTL than the frozen one.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, review table, verification plan, combining rate |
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

- `make ci` is the test command: model tests, case regeneration check, the
  sign-off command's lock, design, bench and mutation checks, synthesis and
  the flow through placement with its checks, the early sign-off and the
  equivalence check.
- `make place`, `make route`, `make gds`: the layout stages.
- `make signoff`: rebuilds every stage from a clean checkout and runs the
  whole sign-off.
