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

Two layouts stand behind these figures. Run signoff-2 is a whole sign-off
run on route-3, the frozen RTL of the tag `rtl-freeze` (commit d36c6ab) laid
out by the flow of commit 366505b. Route-4 is the current RTL (commit
687ae73, with the reset bypass cell) laid out by the flow of commit ff4039a;
the sign-off command ran its crossing, RTL, slack, electrical and clock
checks on it (`--only`), and the project's own checks ran on it in full.
The SRAM views are typical-only, so their timing and power are estimates.

| target | specification | measured | run |
|---|---|---|---|
| BG2, Zc = 192, 42 rows, cycles an iteration | at most 2,000 | 1,494 | testbench workload run, every commit from 8b85ca2 |
| setup at SS 0.63 V 100 C, 943 ps, 30 ps uncertainty, 5% OCV | slack at least 0 | met at every corner in both modes (flow: +27.8 ps SS, +201.8 ps FF); +29.9 ps worst in signoff-2 | route-4 (slack check passed), signoff-2 |
| hold at FF, 8 ps uncertainty | slack at least 0 | met (flow: +11.1 ps FF, +24.1 ps SS); +5.2 ps worst in signoff-2 | route-4 (slack check passed), signoff-2 |
| static IR drop, 3 mW per 256x128 and 2 mW per 256x64 | at most 2% per rail | 1.71% on VDD, 1.75% on VSS (route-4); 1.91% on VDD (signoff-2) | route-4 (`--only ir`), signoff-2 |
| cells | planned 65,000, 130,000 in the locked limits | 144,949 after synthesis, 196,635 logic cells with the tree and repair buffers; over the 130,000 | route-4 |
| outline | 1.6:1, long edge south, 46% at the start | 425.6 x 267.5 um, 1.591:1, 46% at the floorplan, 52.8% final | route-4 |
| SLVT share | at most 28% of cells | 5.6% (11,026 of 196,635) | route-4, `make check-targets` |
| signal layers | M1 to M7 | M2 to M7; supply pins on M9 | route-4, `make check-targets` |
| pin order | demodulator bit order on the south edge; APB, clocks, resets and test west | 327 ports as `flow/pin_order.txt` gives | route-4, `make check-targets` |
| clock insertion at the registers, SS | none; skew within the command's bar | 395 ps mean, 423 ps latest | route-4 (clock check passed) |
| DRC, LVS | no class of error beyond a stock block's | router: 0 markers; DRC deck: no marker in a judged rule; LVS passed | route-4 (router), signoff-2 (DRC deck, LVS) |
| power on the workload | none | 183.2 mW | signoff-2 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | CI on commit 1255825 |
| mutants | 26 of 30, 14 of 20 in control logic | 90% (27 of 30), 75% in control logic (15 of 20) | CI on commit 1255825 |
| ECO reserve | about 100 ps in the grant loop, about 300 cells of free area in the spine | 89.8 ps; 1,140 um2 free (about 7,400 cells) | route-4 final report |
| LLR acceptance, back-to-back beats | derived in doc/combining_rate.rst | 0.98 beats a cycle | testbench backtoback run |
| scan chains | 16 by location, none crossing clocks | 16 chains flushed in the netlist simulation | route-4, `make scan-shift` |
| control outputs after reset from X | known | all six known, handshakes low in reset | route-4, `make netlist-reset` |

## Closed and open

The design is **not signed off**: no run has given SIGNOFF PASS yet.

Closed: the RTL at full size passes all twelve testbench runs and the
coverage bar; route-4 meets setup and hold at every corner in both modes,
the slew and capacitance limits, the clock checks, the crossing check and
the RTL comparison;
signoff-2 passed LVS, IR drop, power, SDC, constraint and gate-level
simulation checks on route-3. The project's own scan-shift, reset-from-X,
targets and centre-cut checks pass on route-4.

The sign-off command's RTL comparison passes on route-4 with the combiner
listed under `[[retimed]]`: its reader cannot pair 1,408 of the combiner's
registers, which therefore rest on random runs, and eqcheck proves the placed
netlist equal to the RTL, combiner included.

Open, each with its figure in `signoff/pending`: the cell count above
130,000, the run record (it holds signoff-2, on route-3), the grant loop at
89.8 ps against about 100, and the buffer at `scan_out[15]`, which route-4
has but the scan stitch does not insert.
On route-4 the sign-off command also passed its size, structure,
placement, grid, macro, equivalence, LVS, gate-level simulation, power
(183.4 mW) and IR-drop checks (`--only`). DRC, routing, the timing audits
and mutation have not run on route-4; a whole recorded run on it is the
next step. The
functional ECO revision is not started.

The RTL was frozen at the tag `rtl-freeze` (commit d36c6ab). One change
followed, with its reason from signoff-2's crossing check: the reset bypass
cell of commit 687ae73, shown cycle-exact by the port-trace match. Figures
in this file come from the commits that each row and the paragraph above
name.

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
