signoff-1: first routed layout and whole sign-off run
=====================================================

The netlist of the RTL as it stood after the first testbench pass (with
the input-side edits and the output unit's fix of the gather buffer) was
taken through the clock tree, timing repair at the slow and fast corners,
global and detailed routing on M1 to M7, fill and the GDS merge, and the
sign-off command then ran every check once on that GDS. It took 82 minutes
on 8 cores, of which DRC took 20 and the gate-level simulations 17.

Verdict: SIGNOFF FAIL, 22 checks passed; failed: mutants, rtl, structure,
crossings, slack, electrical, record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +41 / +186 / +230 ps
   * - hold slack, func, SS / TT / FF
     - +26 / +15 / -0.07 ps
   * - clock latency and skew at SS
     - 352 ps, 35 ps; clock slew 29 ps at TT
   * - port skew
     - 22 ps
   * - cells, cell area, utilization
     - 130,339 logic cells, 25,657 um2, 51.5%
   * - die
     - 414.5 x 260.6 um
   * - routing
     - 0 router violations, 0 DRC markers (116,774 stock markers)
   * - power on the workload
     - 178.5 mW, of it 136.2 mW macros and 11.1 mW clock
   * - static IR drop
     - 1.81% (12.7 mV), limit 2%
   * - coverage
     - 99.7% of lines, 98.5% of branches

Failing checks
--------------

.. code-block:: text

   FAIL  structure    fail unread_input: 33 unread inputs not listed under
                      [[allow]]: paddr[0], paddr[1], pwdata[10] ...
   FAIL  crossings    fail reset/rst_n: presetn to u_apb_regs.prdata[0]:
                      stage 1 of 2 (u_apb_regs.prdata[0]) must feed one
                      flip-flop of its own clock and nothing else ...
   ERROR mutants      with no mutant on, run test=workload does not pass on
                      the RTL as Yosys reads it
   FAIL  rtl          1549 of 33566 registers' next states differ from the
                      RTL: u_combiner.bus_addr[0][0] ...
   FAIL  electrical   slew/func/SS: 10 pins over; worst rebuffer363/A
                      0.4106 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -7.2e-05 ns, scan_in[6] to
                      u_decoder.u_sequencer.row_addr[6]/SI
   ERROR record       runs/signoff.csv has no row for cobourg_ldpc

Diagnosis and fixes
-------------------

- structure: the byte-lane bits of ``paddr`` and the write-data bits above
  ``CTRL.pause`` are unread by design. They are listed under ``[[allow]]``
  with that reason.
- crossings: the reset synchronizers cleared their flops asynchronously,
  so the raw reset reached every synchronously reset register through the
  clear arc. The synchronizers now take the raw reset as data, and the
  handshake outputs are gated by the raw reset itself, which keeps them low
  from the asserting edge. The port trace of the workload is unchanged.
- mutants: the layout was made from a tree whose output unit still wrote
  the gather buffer through a signal-indexed part-select. The fix is in
  commit 04b302b, and with the tests of commit d0e7d3a the mutation check
  catches 27 of 30 over all modules and 15 of 20 in control logic.
- rtl: the routed netlist was synthesized from an earlier state of the
  combiner than the one compared; the next layout is made from the
  committed RTL.
- electrical: ten repair buffers on long nets exceed the slew limit of
  320 ps at SS; the next run repairs with a slew margin.
- slack: one scan input misses hold at FF by 0.07 ps; the next run repairs
  hold with a margin.
