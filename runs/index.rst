Runs
====

One row a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with the specification's uncertainty and derates. Before the
clock tree the clocks are ideal. The SRAM views are typical-only, so every
figure that depends on them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - 08e289c
     - detailed placement
     - -236
     - -55.9
     - not run
     - not run
     - not run
     - 19,677 (synthesis)
     - :doc:`place-1`
   * - signoff-1
     - 04b302b (input side) with the decoder of 5597f39
     - GDS, whole sign-off run
     - +41 (SS), +186 (TT), +230 (FF)
     - 0
     - -0.07 (FF), +26 (SS)
     - 0
     - 0 (router), 0 (DRC deck)
     - 25,657
     - :doc:`signoff-1`
   * - place-2
     - d36c6ab (RTL freeze)
     - detailed placement
     - -50
     - -0.66
     - not run
     - not run
     - not run
     - not read
     - :doc:`place-2`
   * - route-2
     - d36c6ab (RTL freeze), flow between c7abfc7 and 2abd23e
     - GDS (flow's own reports)
     - +11.8 (SS), +211.2 (FF)
     - not read
     - +17.6 (SS), +2.8 (FF)
     - 294, 148 after repair
     - 4 (router, M4 spacing between stacked macros)
     - 57,870 with macros
     - :doc:`route-2`
   * - route-3
     - 366505b (flow), d36c6ab (RTL)
     - GDS (flow's own reports)
     - +24.8 (SS), +223.6 (FF)
     - 0
     - +4.4 (SS), -1.1 (FF)
     - 252 after repair
     - 0 (router)
     - 57,415 with macros
     - :doc:`route-3`
   * - signoff-2
     - route-3
     - GDS, whole sign-off run
     - +29.9 (worst)
     - 0
     - +5.2 (worst)
     - not read
     - 0 in judged rules (DRC deck)
     - 28,921 cells
     - :doc:`signoff-2`
   * - route-4
     - ff4039a (flow), 687ae73 (RTL)
     - GDS; every sign-off check but DRC, routing, timing audits and mutants, by --only
     - +27.8 (SS), +201.8 (FF)
     - 0
     - +24.1 (SS), +11.1 (FF)
     - 385, 341 after repair
     - 0 (router)
     - 58,592 with macros
     - :doc:`route-4`
   * - route-5
     - c1c2b56 (flow), 687ae73 (RTL)
     - GDS; sign-off checks size, crossings, electrical, parasitics, slack, corners, exceptions, constrained, clocks, sdc by --only
     - +30.5 (SS), +202.3 (FF)
     - 0
     - +31.6 (SS), +12.3 (FF)
     - 341 after repair
     - 0 (router)
     - 58,056 with macros
     - :doc:`route-5`
   * - route-6
     - 31f7d37
     - GDS, rebuilt by make signoff as the layout of signoff-3
     - +19.6 (SS), +198.3 (FF)
     - 0
     - +14.7 (SS), +5.9 (FF)
     - 146 at the last table, 121 after repair
     - 0 (router)
     - 57,336 with macros
     - :doc:`route-6`
   * - signoff-3a
     - 31f7d37
     - make signoff: layout, views and own checks passed; sign-off command ended by the out-of-memory killer
     - as route-6
     - 0
     - as route-6
     - as route-6
     - not run
     - 28,842
     - :doc:`signoff-3a`
   * - signoff-3
     - 31f7d37
     - GDS, whole sign-off run with --record
     - +25.7 (SS), +213.9 (FF)
     - 0
     - +18.9 (SS), +5.9 (FF)
     - as route-6
     - 0 (router), 0 (DRC deck)
     - 28,842
     - :doc:`signoff-3`
   * - ci-1255825
     - 1255825
     - CI: function checks, placement, early sign-off, equivalence
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-1255825`
   * - eco-bench-1
     - 421b5a1
     - bench of both revisions, coverage of the ECO revision
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`eco-bench-1`
   * - ci-6f6629e
     - 6f6629e
     - CI with steps side by side, against 0483de7
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-6f6629e`
   * - eco-1
     - 87ace96 (route-4 with the rule of the draft patch)
     - ECO stage to GDS, budget raised to 2,000 cells, no repair
     - -629.4
     - -402.3
     - +11.1
     - not read
     - 0 (router)
     - not read
     - :doc:`eco-1`
   * - eco-bench-2
     - c82140b
     - bench and coverage of the ECO revision, stalls of both revisions
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`eco-bench-2`
   * - ci-712d6af
     - 712d6af
     - CI FAIL: placed-design check on the scan output buffers' supplies
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-712d6af`
   * - ci-0b87a5e
     - 0b87a5e
     - CI on a clean clone, empty HOME
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-0b87a5e`
   * - route-7
     - 0b87a5e
     - GDS; routed DEF and netlist byte-identical to route-6
     - +19.6 (SS), +198.3 (FF)
     - 0
     - +14.7 (SS), +5.9 (FF)
     - as route-6
     - 0 (router)
     - 57,336 with macros
     - :doc:`route-7`
   * - route-8
     - edbaa2c (RTL), ea90734 (flow)
     - GDS; load-priority flip-flop in the base
     - +23.2 (SS), +207.0 (FF)
     - 0
     - +15.8 (SS), +5.4 (FF)
     - 318, 231 after repair
     - 0 (router)
     - 56,874 with macros
     - :doc:`route-8`
   * - eco-2
     - ea90734 (route-8 with the ECO rule)
     - ECO stage to GDS, 15 cells added
     - +23.2 (SS), +207.0 (FF)
     - 0
     - +15.8 (SS), +5.4 (FF)
     - not run
     - 0 (router)
     - not read
     - :doc:`eco-2`
   * - signoff-4
     - ea90734, layout route-8
     - whole sign-off of the base; the ECO's run ended twice by lack of memory
     - +28.6 (SS)
     - 0
     - +3.8 (FF)
     - as route-8
     - 0 (judged rules), 0 (router)
     - 56,874 with macros
     - :doc:`signoff-4`
   * - route-9
     - edbaa2c (RTL), b73cb17 (flow)
     - GDS; port buffers put back after repair
     - +23.3 (SS), +216.3 (FF)
     - 0
     - +14.3 (SS), +2.4 (FF)
     - as route-8
     - 0 (router)
     - not read
     - :doc:`route-9`
   * - signoff-5
     - b73cb17, layout route-9
     - whole sign-off of the base: SIGNOFF OPEN (die aspect, mutation bar)
     - +29.8 (SS)
     - 0
     - +0.9 (FF)
     - as route-8
     - 0 (judged rules), 0 (router)
     - 56,874 with macros
     - :doc:`signoff-5`
   * - ci-5a606ba
     - 5a606ba
     - CI on a clean clone, empty HOME
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-5a606ba`
   * - mutants-5
     - edbaa2c
     - function checks of both revisions; base mutation bar missed by one
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`mutants-5`
   * - eco-bench-3
     - 6590eca
     - ECO bench checks the rule at the ports; ECO mutants 27 of 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`eco-bench-3`
   * - mutants-6
     - 5cc6206
     - base survivors 4, 6, 11 and 29 by hand, through every run and with targeted inputs; none reachable
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`mutants-6`
   * - signoff-5 (ECO)
     - b73cb17, route-9 with the ECO stage
     - ECO sign-off, running at landing; parasitics failed on 7 ECO nets
     - slack check passed
     - not read
     - slack check passed
     - not read
     - not reported
     - not read
     - :doc:`signoff-5`
   * - route-10
     - bb6e3a9
     - GDS; reset arcs bounded; hold at FF missed after detailed routing
     - +7.4
     - 0
     - -0.9 (FF)
     - 181 tracks after repair
     - 0 (router)
     - not read
     - :doc:`route-10`
   * - route-11
     - bb6e3a9 with a trial hold step (not committed)
     - GDS; hold repair after routing added 3,952 buffers, dropped
     - +7.4
     - 0
     - +9.2 (FF)
     - as route-10
     - not read
     - not read
     - :doc:`route-11`
   * - route-12
     - 0006d53
     - GDS; one delay buffer per endpoint after routing (2 buffers)
     - +7.4
     - 0
     - +5.7 (FF)
     - as route-10
     - 0 (router)
     - 57,329 with macros
     - :doc:`route-12`
   * - eco-bench-4
     - 516637a
     - ECO bench with the rmw_win run; no win on a read-modify-write can occur
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`eco-bench-4`
   * - eco-3
     - ee8ac39 (ECO stage on route-10)
     - ECO stage and the parasitics check alone; all corners pass
     - not read
     - not read
     - not read
     - as route-10
     - not read
     - not read
     - :doc:`eco-3`
   * - ci-e32720a
     - e32720a
     - CI FAIL: the 10 ns reset-arc bounds break the constraint audit
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-e32720a`
   * - signoff-6
     - 06ff69d
     - whole run stopped 35 minutes into the base's sign-off (11 checks passed)
     - +7.4 (flow)
     - 0
     - +5.7 (FF, flow)
     - 181 tracks
     - not reported
     - 57,329 with macros
     - :doc:`signoff-6`
   * - route-13
     - c8ec7ba, ECO edit list of 3d8570d
     - GDS and ECO; the layout of signoff-7
     - +42.3
     - 0
     - +5.7 (FF)
     - 123 tracks after repair
     - 0 (router)
     - 57,206 with macros
     - :doc:`route-13`
   * - ci-01c5dd9
     - 01c5dd9
     - CI on a clean clone, empty HOME: CI PASS in 1,782 s
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-01c5dd9`
   * - signoff-7
     - 3d8570d, layout route-13
     - whole run of both revisions: base SIGNOFF OPEN (mutation bar), ECO SIGNOFF FAIL (mutation check could not run rmw_win)
     - +48.0 (SS)
     - 0
     - +5.6 (FF)
     - 123 tracks
     - 0 (judged rules), 0 (router)
     - 57,206 with macros
     - :doc:`signoff-7`
   * - fn8
     - f5e6ec8
     - ECO function checks after the rmw_win fix: mutation check passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`fn8`
   * - scan-hops-1
     - 96e214d on route-13 (release 1.0's layout)
     - hold buffers by class and every scan hop by clock leaf: all 12,233 scan hold buffers on hops between two leaves
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`scan-hops-1`
   * - route-14
     - 9e74bb1
     - GDS and ECO; scan chains ordered by clock leaf (three trials at global route first)
     - +41.5 (flow)
     - 0
     - +6.7 (FF, flow)
     - 196 tracks after repair
     - 0 (router)
     - 56,146 with macros
     - :doc:`route-14`
   * - signoff-8
     - 4ca217a (release 1.0), layout route-13
     - whole run of both revisions: base SIGNOFF OPEN (mutation bar alone), ECO SIGNOFF PASS and --release SIGNOFF PASS; DRC 657 of 1,161 windows over five draws
     - +48.0 (SS)
     - 0
     - +5.6 (FF)
     - 123 tracks
     - 0 (judged rules, 233 of 1,161 windows), 0 (router)
     - 57,206 with macros
     - :doc:`signoff-8`
   * - ci-592b5ea
     - 592b5ea
     - CI on a clean clone, empty HOME: CI PASS in 1,681 s, with the scan order's self-test
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-592b5ea`
   * - ci-02443d0
     - 02443d0
     - CI on a clean clone, empty HOME: CI PASS in 1,636 s after the walk-file refactor
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-02443d0`
   * - power-1
     - 62fd4e5 on route-14
     - the sign-off command's power check alone: standard cells 46.76 mW on the workload (release 1.0 46.86), macros 136.15 mW; fill leaks 2.7 uW
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`power-1`
   * - fast-1
     - b411621 (1.15 GHz grade, trial fast6)
     - routed, flow figures at 869 ps
     - +26.6
     - 0
     - +6.1
     - 275 tracks
     - router 0
     - 56,178 (design area)
     - :doc:`fast-1`
   * - ci-541752f
     - 541752f
     - CI on a clean clone, empty HOME: CI PASS in 1,578 s with the 1.15 GHz configuration's lock and design checks
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-541752f`
   * - signoff-9
     - 62fd4e5 (release 1.1)
     - whole run of both revisions: base SIGNOFF OPEN (mutants 25 of 30), ECO SIGNOFF PASS; 182.9 mW, IR 1.69%
     - +48.7
     - 0
     - +5.9
     - not read
     - 0 judged, 233 windows
     - 27,651
     - :doc:`signoff-9`
   * - rebuild-1
     - b411621
     - both 1.06 GHz layouts rebuilt from synthesis after the grade's commits: base and ECO DEFs the same byte for byte
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - :doc:`rebuild-1`
   * - signoff-10
     - ff82fcb
     - whole run of the 1.15 GHz grade: SIGNOFF FAIL on the mutation bar alone (25 of 30, no pending row for the grade yet); 198.4 mW, IR 1.89%
     - +43.0
     - 0
     - +3.8
     - 275
     - 0 judged, 233 windows
     - 27,683
     - :doc:`signoff-10`
   * - signoff-11
     - bb36dac (release 1.2)
     - whole run of the 1.15 GHz grade with its pending row: SIGNOFF OPEN on the mutation bar alone; figures as signoff-10
     - +43.0
     - 0
     - +3.8
     - 275
     - 0 judged, 233 windows
     - 27,683
     - :doc:`signoff-10`
   * - spares-1
     - 2a2ad04 (trials from 4c5a199)
     - routed, flow figures: base with the spare field, 576 cells in 25 clusters, and its ECO stage; own checks and equivalence pass
     - +23.1
     - 0
     - +6.4
     - 109 tracks
     - router 0
     - 56,319 (design area)
     - :doc:`spares-1`
   * - spares-2
     - bac9248 (trials from 4c72ded to bac9248)
     - routed, flow figures: base with the revised spare field, 854 cells in 25 clusters placed after detailed placement; own checks, self-tests and equivalence pass; setup traced to repair's choices over seven trials
     - +26.6
     - 0
     - +6.7
     - 204 tracks
     - router 0
     - 56,182 (design area)
     - :doc:`spares-2`
   * - eco-metal-1
     - c8a4657, with the targets check of 532cec5
     - ECO revision wired on the spare field of a rebuilt base (metal layers only): 18 spares, 0 cells added or moved, 49 nets rerouted; frozen 7 of 7, equiv 6 of 6
     - +23.3
     - 0
     - +6.1
     - not read
     - 0 (router)
     - as the base
     - :doc:`eco-metal-1`
   * - eco-metal-2
     - 43fcd4c, with the spare line at 975a99e
     - base rebuilt after the spare flip-flops' clock change, metal-only ECO on it: 18 spares, 0 cells added or moved, 49 nets rerouted; grant loop +105.9 ps (base +107.0), rule ends +163.5 ps; frozen 7 of 7, equiv 6 of 6
     - +23.1
     - 0
     - +6.4
     - not read
     - 0 (router)
     - as the base
     - :doc:`eco-metal-2`
   * - eco-metal-3
     - d79da67, with the spare line at d7ea2ec
     - revised spare field, base rebuilt, metal-only ECO: 17 spares, 0 cells added or moved, 50 nets rerouted; grant loop +127.6 ps (base +127.9), rule ends +188.3 ps; frozen 7 of 7, equiv 6 of 6; the same stage on the 1.15 GHz grade's base as a flow check
     - +43.2
     - 0
     - +6.6
     - not read
     - 0 (router)
     - as the base
     - :doc:`eco-metal-3`
   * - eco-metal-4
     - ef2c757, with the spare line at ce675b8
     - field as reviewed, base rebuilt (as spares-2), metal-only ECO: 17 spares, 0 cells added or moved, 47 nets rerouted; grant loop +116.1 ps (base +118.9), rule ends +198.8 ps; frozen 7 of 7, equiv 6 of 6; 1.15 GHz grade as a flow check
     - +26.6
     - 0
     - +6.7
     - not read
     - 0 (router)
     - as the base
     - :doc:`eco-metal-4`
   * - fast-2
     - d609f0e (merge of the spare field onto release 1.2)
     - both grades built with the spare field: base as spares-2 byte for byte, metal-only ECO as eco-metal-4; the 1.15 GHz grade's sign-off slack, clocks and electrical checks alone
     - +40.2 (grade, sign-off)
     - 0
     - +1.7 (grade, sign-off)
     - 301 (grade)
     - not run
     - not read
     - :doc:`fast-2`
   * - ci-0e425a5
     - 0e425a5
     - CI on a clean clone, empty HOME: CI PASS in 867 s with the spare field in the placed design
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-0e425a5`
   * - ci-0cdd521
     - 0cdd521
     - CI on a clean clone: failed, not by the design; the disk filled while the layout step wrote, and a second start in the same folder met the stopped run's files (see ci-0e425a5)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-0e425a5`
   * - rtl-mend-1
     - 4c70820, 8d69ad5
     - RTL: trace match of each mend against 81871e8 (region mend PASS, 66,822 cycles; reset mend FAIL from cycle 66, ports open a cycle later), bench 16 of 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`rtl-mend-1`
   * - ci-0f71e01
     - 0f71e01
     - CI on a clean clone, empty HOME, at a reduced share (one job for each function step, NUM_CORES=1, six CPUs): CI PASS in 3,125 s with the ECO configuration's function checks
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-0f71e01`
   * - signoff-12
     - 8d69ad5 (layouts, ECO), 98f6985 (base)
     - whole run of release 1.3 on a clean clone: base SIGNOFF PASS (29 checks), ECO SIGNOFF PASS (29 checks, 0 cells added or moved), own checks passed; base --release SIGNOFF PASS (record 17 of 17); ECO --release killed twice for memory beside the base's runs, not finished
     - +27.9 (SS), +166.9 (shift)
     - 0
     - +6.0 (FF)
     - 320 (flow)
     - 0 (router), 0 judged (DRC deck)
     - 27,686
     - :doc:`signoff-12`
   * - ci-436a65c
     - 436a65c
     - CI on a clean clone, empty HOME, at the test command's setting beside a release run: CI PASS in 1,618 s
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`ci-436a65c`
   * - fn-13
     - 81871e8 and the mended RTL (98f6985)
     - function checks alone: race bench fails before the mends; mutation bars met in base, ECO and grade configurations, so both pending rows removed; grant loop on signoff-12's build
     - +105.5 (grant loop, base), +90.3 (with the rule)
     - not run
     - +34.1 (grant loop, FF)
     - not run
     - not run
     - not run
     - :doc:`fn-13`
