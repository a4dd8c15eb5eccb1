Cobourg-LDPC verification
=========================

Cobourg-LDPC is checked at its ports by one self-checking testbench,
``cobourg_ldpc_tb``, written from the interface note (Cobourg-LDPC interface)
and the specification (Cobourg-LDPC specification). It instantiates the design
once as ``dut``, drives the LLR stream, the descriptor port, ``m_dec_tready``
and APB, and compares every output beat and the counters with vectors that the
reference model writes. It never looks inside the design, so the same bench
runs on the RTL and on the netlists.

The bench has twelve runs, chosen with ``+test=NAME``. Every run ends with
``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` and stops with
``$fatal``.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (0.943 ns by default) and
``pclk`` runs at 10 ns. The first ``pclk`` edge is at 3.3 ns, which is no
multiple of the ``clk`` period, so the edges of the two clocks drift against
each other.

The bench is built from these parts:

- The case engine owns the three stream interfaces. It offers descriptors and
  LLR beats in file order, holds a beat until it is taken, honours barriers,
  drives ``m_dec_tready`` (always high, random, or by credits) and compares
  every output beat in order.
- The APB requester makes one access at a time. It drives on falling edges
  of ``pclk`` and counts the wait states of every access.
- The port monitor (``cobourg_ldpc_port_monitor``) checks the protocol rules
  below in every run.
- A watchdog ends a run after 600,000 ``clk`` cycles (workload) or 300,000
  (other runs), or when a case makes no transfer for 120,000 cycles.
  ``+watchdog_cycles=N`` changes the first limit.

An output beat matches when ``m_dec_tlast``, ``m_dec_tuser`` and
``m_dec_tkeep`` are equal and ``m_dec_tdata`` is equal on the bytes that the
expected ``m_dec_tkeep`` marks. On a refusal beat (``m_dec_tkeep`` = 0) all of
``m_dec_tdata`` must be 0. A mismatch prints the beat index, the packet, the
descriptor that gave it, and the expected and seen beat. At the end of a case
the bench waits 256 cycles for stray beats and reads ``ACCEPTED``,
``REFUSED``, ``PASSED``, ``FAILED`` and ``LAST_ERROR``. When a run plays
several cases without a core reset in between, the counters are expected to
add up, and ``LAST_ERROR`` comes from the last case with a refusal. Every
case gives the last copy of each of its tags, so ``STATUS`` is read last and
must show the design idle, with 16 free buffer entries and the whole
combining memory free. A region that is never released shows there.

Before any traffic, the bench walks the descriptors of a case with the refusal
and tag rules of the interface note (codes 1, 3, 2, 4 in that order, first-fit
region allocation in 256 words, tags that passed). It learns which descriptor
gives which packet and checks this against the tag, kind and code of every
packet in ``out.hex``. A case that disagrees with the interface note fails
before it starts.

Runs
----

Finding numbers refer to the table of the design review (Cobourg-LDPC design
review).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - drives and checks
     - covers
   * - ``workload``
     - BG2 at Zc = 192 with 42 rows, several transport blocks, output always
       ready. It finds the three failing packets with 4, 12 and 4 iterations
       in a row and takes the cycles between their first beats, I_AB and
       I_BC. It prints ``FIGURE bg2_z192_iteration_cycles N`` with
       N = (I_AB - I_BC) / 8, rounded up, and fails above 2,000.
     - iteration time target, design review finding 1, activity for power
   * - ``combine_bg1``, ``combine_bg2``
     - Four redundancy versions with fillers at two lifting sizes, soft dumps
       between copies and a passing decode. ``combine_bg2`` then plays
       ``boundaries`` on the same reset.
     - combining, circular-buffer mapping, fillers, soft dump layout, the
       first filler in every bank
   * - ``backtoback``
     - LLR beats with ``s_llr_tvalid`` high whenever a beat is due, at
       Zc = 192 (BG2) and Zc = 176 (BG1), each copy followed by a soft dump.
       It prints the longest run of cycles with ``s_llr_tvalid`` high and
       ``s_llr_tready`` low, and the accepted beats per cycle.
     - design review finding 2, worst-case backpressure on the LLR stream
   * - ``fail_then_pass``
     - Checkpoints of kind 1 and kind 0, later copies of a passed tag (no
       packet), a block of kind 2, and a closed tag whose checkpoint waits
       behind a long decode.
     - stopping rule, CRC, output order, release of a tag only after its
       decode
   * - ``desc_errors``
     - Every refusal code, refused copies dropped, a valid block afterwards.
     - descriptor checks, ``LAST_ERROR``
   * - ``small_zc``
     - Small and odd lifting sizes on both graphs, wrapping copies, a short
       last beat, copies ended early by ``s_llr_tlast`` and copies with extra
       beats, and decodes with every row for each lifting-size set on both
       graphs.
     - pass and layout rules at small sizes, base-graph table, shift values
       modulo Zc
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - The resets described below.
     - reset requirements, design review finding 7
   * - ``apb``
     - Every register (below) and the ``short`` case.
     - register map, wait states
   * - ``stalls``
     - The ``short`` and ``fail_then_pass`` cases with random gaps on
       ``s_llr_tvalid`` (30 %) and ``desc_valid`` (50 %) and a random
       ``m_dec_tready`` (high 60 %). It prints its seed (``+seed=N``,
       default 1).
     - flow control at every interface

Port checks
-----------

The monitor checks these rules in every run, from the first reset of each
domain on:

- ``s_llr_tready``, ``desc_ready`` and ``m_dec_tvalid`` are 0 at every
  ``clk`` edge while ``rst_n`` is low, and ``pready`` is 0 at every ``pclk``
  edge while ``presetn`` is low. The reset sequences also check them 1 ps
  after the asserting edge.
- Once ``m_dec_tvalid`` is high, it stays high with the whole beat unchanged
  until the beat is taken.
- ``m_dec_tuser`` is 0 on every beat that is not last.
- No handshake output, and no field of a valid beat, is unknown.
- In the last cycle of an APB access ``pready`` and ``pslverr`` are known, a
  read that completes with ``pslverr`` = 1 returns 0, and a read without error
  returns no unknown bits.
- An APB access completes within 8 wait states. If ``rst_n`` is low during
  the access, the limit grows by the number of ``pclk`` cycles it was low,
  plus 3 for the synchronizer.
- ``desc_ready`` stays 0 while the bench expects ``CTRL.pause`` to be in
  effect.
- The bench's own sources keep valid and data until a transfer.

Registers
---------

The ``apb`` run reads ``ID``, also with ``paddr[1:0]`` set, and the reset
values. It writes and reads back ``CTRL``. It writes every read-only register
and reads and writes six unmapped addresses (0x020, 0x024, 0x0FC, 0x100, 0x800
and 0xFFC). Each of these accesses must end with ``pslverr`` = 1, and a read
must return 0. Afterwards every register must read as before.

For the pause test, the bench writes ``CTRL.pause`` = 1, waits 8 ``pclk``
cycles and offers the first descriptor of ``short`` for 2,000 cycles, during
which ``desc_ready`` must stay 0. After ``pause`` is cleared the descriptor
must be taken within 8 ``pclk`` cycles. ``STATUS`` is read at four points:

- After reset and after the refused writes. The design must be idle with 16
  free buffer entries and the whole combining memory free. Bits 23:16 cannot
  hold 256, so the bench takes both 255 and 0 there.
- After the first copy and 600 settling cycles. The design must be idle with
  16 free entries and 256 - R free words, where R is the region size of the
  first block.
- While a packet waits at the output with ``m_dec_tready`` low. Bit 2 must
  be 1.
- At the end of the case, as after every case.

Resets
------

In the three reset runs both resets start released, so the design runs from
its random start state until the first reset. Every reset has its minimum
length from the interface note: 40 ``clk`` cycles for ``rst_n`` and 4
``pclk`` cycles for ``presetn``. When both are asserted together, both are held
until both lengths have passed. A reset asserts at a random point in the low
phase of ``clk`` and is released on a falling edge of its own clock. Each run
has four steps:

#. The other domain is reset alone first. Then the run's reset is asserted
   at minimum length from the random start. During the reset the bench
   already offers the first descriptor and LLR beat of ``short`` (for
   ``rst_n``). For ``presetn``, an APB read of ``ID`` starts in the first
   ``pclk`` cycle after release. ``short`` then runs and is checked in full.
#. The reset is asserted in mid-traffic. For ``rst_n`` this is done twice
   with ``m_dec_tready`` held low: once in the middle of the last copy, and
   once after the first beat of the packet has been taken, so that the packet
   is cut. The engine restarts ``short`` during the reset, and the restarted
   case is checked in full. The cut packet must never resume. For
   ``presetn`` alone, ``short`` streams on, APB reads of ``STATUS`` run around
   the reset, one access is cut, and the case is still checked in full. In
   ``reset_both`` an APB access is open when both resets assert.
#. Sweep. The bench measures a ``CTRL`` read in ``clk`` cycles and asserts
   the reset in every ``clk`` cycle of a ``CTRL`` access, from the cycle in
   which ``psel`` rises to two cycles after the access ends. Reads are used at
   even offsets and writes at odd offsets.
#. ``short`` runs once more from the start and is checked in full, counters
   included.

In the sweep, the bench judges each access by the interface note:

- An access that ended before the reset asserted must be normal.
- An access still open when ``presetn`` asserts is lost, so it must not
  complete.
- With ``rst_n`` alone, an access counts as cut when the reset asserts
  before the design raises ``pready``. A cut read must then return 0 (with
  ``pslverr`` = 1 or as the reset value) or the value from before the
  reset.
- Afterwards ``CTRL`` must read 0 after a core reset, and as before after an
  APB reset alone. After a cut write it may hold either value.

Release races
-------------

A second bench, ``release_race_tb``, runs in all three sign-off
configurations as an extra bench. Its two runs test the region check when
a tag is released during it and the reset release of the stream ports.
Each failed check prints an ``ERROR`` line, and the run ends with ``BENCH
FAIL`` and one ``$error``.

``+test=region_release`` takes a first copy of tag 7 in every cycle
around a release of tag 8, each spacing from a fresh reset, in six cases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - table before the release
     - tag 8 freed by
     - spacings (cycles)
   * - tag 3 at words 0 to 33, tag 8 at 34 to 67
     - its decode's last beat; its last copy's combining
     - -30 to +20; 0 to +24
   * - tag 8 alone at words 0 to 33
     - its decode's last beat; its last copy's combining
     - -30 to +20; 0 to +24
   * - tag 8 at 0 to 25, tags 3 and 10 at 128 to 221
     - its packet's end; its last copy's combining
     - -24 to +4; 0 to +24

A calibration run without the new copy finds the cycle of the release, and
every spacing checks that the release came in that cycle. Each spacing must
give no refusal packet, ``REFUSED`` at 0, ``ACCEPTED`` at the number of
descriptors, tag 8's packet exactly, and, once ``STATUS`` shows idle, a
largest free range that the lowest fit of one table state gives (tag 8 in
use or free). The base is seen only through that range, which tells the
two states apart in these cases. The copy's own sums are not dumped. The
combining cases start at the last LLR beat, so a copy taken before it is
not run.

``+test=reset_release +seed=1`` binds a model of the first flop into every
``reset_sync``: on the edge where the first flop would take the release, a
selected instance holds it at 0 for one more cycle. The run releases both
resets once for every combination of late instances, with ``rst_n`` low for
40 ``clk`` cycles and released in the low phase of ``clk``, and a
first-copy descriptor and its eight beats offered across the release. No
ready or valid may rise while ``rst_n`` is low, the descriptor must be
taken once, its 416-beat soft dump must be exact, ``ACCEPTED`` must read 1
and ``REFUSED`` 0, and each model must have acted as selected. The model
adds one cycle on the release edge only, and the APB reads come long after
a late APB release. The mutation check's flattened copy binds no model, so
there the run makes one release on time and says so.

On the RTL before the region and reset mends (commit 81871e8) both runs
fail: ``region_release`` with 120 failed checks (code 2 refusals with
``m_dec_tuser`` 0x2047 in the first two tables, tag 7 at word 222 in the
third), and ``reset_release`` in 16 of 32 combinations, where a late core
synchronizer drops the descriptor and a late port synchronizer has it
refused. A late LLR or output synchronizer alone failed no check there.
Both runs pass on the mended RTL in the base and the ECO revision
(``region_release`` 224,033 cycles, about 12 s under coverage).

Test vectors
------------

The reference model's case generator writes one folder a case,
``tests/cases/<case>/``. Each folder holds five plain hex files, one item a
line, for ``$readmemh``. The bench reads them relative to the project root.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - file
     - contents
   * - ``count.hex``
     - three lines: number of descriptors, of LLR beats and of expected
       output beats
   * - ``desc.hex``
     - one descriptor a line, 65 bits: bit 64 is the barrier flag, bits 63:0
       the descriptor
   * - ``llr.hex``
     - one LLR beat a line, 49 bits: bit 48 is ``s_llr_tlast``, bits 47:0
       ``s_llr_tdata``
   * - ``out.hex``
     - one expected output beat a line, 92 bits: bit 88 ``m_dec_tlast``,
       bits 87:72 ``m_dec_tuser``, bits 71:64 ``m_dec_tkeep``, bits 63:0
       ``m_dec_tdata``, bits 91:89 zero
   * - ``regs.hex``
     - five lines: ``ACCEPTED``, ``REFUSED``, ``PASSED``, ``FAILED`` and
       ``LAST_ERROR`` after the case

Copy ``i`` is the ``i``-th run of LLR beats that ends with ``s_llr_tlast``,
and it belongs to descriptor ``i``. The bench stops with an error if a file
is missing, if it holds fewer or more lines than ``count.hex`` gives, or if
the number of copies differs from the number of descriptors.

A descriptor with the barrier flag is offered only after three conditions
hold. Every earlier descriptor and every LLR beat of the earlier copies must
have been taken. Every output beat of the packets that the earlier
descriptors give must have arrived. Then 256 more ``clk`` cycles must pass.
Its own LLR beats wait for the barrier too. Cases use barriers wherever the
outcome would otherwise depend on timing, for example before a tag or a freed
region is used again.

The cases are:

- ``workload``: BG2, Zc = 192, 42 rows, CRC24A. Several transport blocks of
  two or three noisy copies each, then three decodes that do not converge,
  with equal sums and ``max_iter`` 4, 12 and 4 in a row.
- ``combine_bg1``: BG1 at Zc = 176 and 144 with fillers. Four copies with
  redundancy versions 0, 2, 3 and 1, soft dumps after the first and the
  fourth, then a passing decode.
- ``combine_bg2``: the same on BG2 at Zc = 192 and 120.
- ``backtoback``: copies at Zc = 192 (BG2) and Zc = 176 (BG1) back to back,
  each followed by a soft dump.
- ``fail_then_pass``: checkpoints of kinds 1, 0 and 2, and later copies of a
  passed tag. Then a decode at BG1, Zc = 64 with all 46 rows runs 6
  iterations without a stop, while a block at BG2, Zc = 36 closes with a
  checkpoint behind it. Six copies of another tag and a new block of the same
  size follow. A tag freed before its decode would let one of these first
  copies take its region and clear it, so its packet would change. Six copies
  are more than the design holds between taking a descriptor and combining
  its copy.
- ``desc_errors``: every refusal code and a valid block after them.
- ``small_zc``: lifting sizes from 2 to 160 on both graphs, with wrapping,
  short and long copies. It ends with eleven one-copy blocks at Zc from 3 to
  15. With them, every lifting-size set of each graph is decoded with all its
  rows somewhere in the cases. The base-graph table keeps each shift modulo
  the largest size of its set, so at these sizes the stored values are many
  times Zc and their reduction modulo Zc takes every step.
- ``boundaries``: ten one-copy blocks on BG2, each with a soft dump. At
  Zc = 64, ``K'`` from 136 to 184 puts the first filler on slot 0 of banks 1
  to 7 and ``K'`` = 192 starts the fillers on a column edge. Two more blocks
  put it inside a group: slot 4 of bank 5 (Zc = 52, ``K'`` = 200) and slot 2
  of two classes in banks 0 and 6 (Zc = 176, ``K'`` = 360). The other cases
  put every first filler in bank 0 to 2, which left the load's filler
  comparison unchecked in most banks.
- ``short``: one small block, two copies and a passing decode, for the reset,
  APB and stall runs.

Each case stays under about 60,000 ``clk`` cycles a run, and the workload
under about 150,000. The twelve runs together must take less than 40 s in
Verilator.

Port trace
----------

With ``+trace``, the workload run prints the line ``PORT TRACE`` and then one
line a ``clk`` cycle. Each line starts with ``T`` and the cycle number and
holds every port value in hex, sampled at the rising edge.
``scripts/trace_match.sh OLD_RTL_DIR NEW_RTL_DIR`` builds the bench in
Verilator against each RTL tree and runs the workload with ``+trace`` on both.
It compares the traces line by line and names the first differing cycle and
ports. It fails when the traces differ, when either tree fails the workload,
or when a trace is missing. A restructured RTL must match the trace of the
first RTL that passed, over the whole workload. ``+trace`` is never used in
sign-off runs.

Trace match of each RTL change
------------------------------

The RTL first passed the bench at the tag ``rtl-first-pass`` (commit
8b85ca2). Every later commit that changed ``rtl/`` was matched against the
RTL just before it, and the current RTL once against the first. Each tree
was exported with ``git archive COMMIT rtl`` into ``build/tm/COMMIT`` and
each run had a folder of its own:

.. code-block:: sh

   git archive 2a3eb02 rtl | tar -x -C build/tm/2a3eb02
   BUILD_DIR=build/tm/runs/04b302b_2a3eb02 \
       scripts/trace_match.sh build/tm/04b302b/rtl build/tm/2a3eb02/rtl

All runs used the bench, the port monitor and the ``workload`` case of
commit 31f7d37 for both trees. The log of each run is
``build/tm/runs/OLD_NEW/trace_match.log``, with the build and workload logs
and the traces of both trees under ``trace_match/old`` and
``trace_match/new`` beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 12 8 16

   * - commit
     - RTL change
     - compared with
     - cycles
     - result
     - log folder
   * - 04b302b
     - output unit writes the gather buffer by static slot index; load
       unit resets its addresses so that idle macro pins are defined
     - 8b85ca2
     - 66,822
     - PASS
     - ``8b85ca2_04b302b``
   * - 2a3eb02
     - decoder forms the FIFO head select, the old record's fields and the
       table entry a cycle ahead, with copies beside the lane groups;
       synchronous reset distribution with the handshake outputs gated by
       the raw reset
     - 04b302b
     - 66,822
     - PASS
     - ``04b302b_2a3eb02``
   * - d36c6ab
     - one reset synchronizer copy for each stream interface (RTL freeze)
     - 2a3eb02
     - 66,822
     - PASS
     - ``2a3eb02_d36c6ab``
   * - 687ae73
     - test bypass of the reset synchronizer as one AO22 cell
     - d36c6ab
     - 66,822
     - PASS
     - ``d36c6ab_687ae73``
   * - 4fe0b7d
     - combiner's window buffers, drain buses and bank entries as packed
       vectors
     - 687ae73
     - 66,822
     - PASS
     - ``687ae73_4fe0b7d``
   * - 31f7d37
     - the RTL of signoff-3, the same tree as 4fe0b7d
     - 8b85ca2
     - 66,822
     - PASS
     - ``8b85ca2_HEAD-31f7d37``
   * - edbaa2c
     - bank arbiter with the load-priority flip-flop (next state 0) and the
       grant equations of both revisions
     - 4fe0b7d
     - 66,822
     - PASS
     - ``9e9d23e_hook`` (9e9d23e has the RTL of 4fe0b7d)
   * - edbaa2c
     - the RTL of release 1.2 and of the spare field
     - 8b85ca2
     - 66,822
     - PASS
     - ``8b85ca2_edbaa2c``
   * - 4c70820
     - region check and largest free range only from a scan that no
       release tore
     - 81871e8
     - 66,822
     - PASS
     - ``81871e8_desc_only``
   * - 8d69ad5
     - one reset synchronizer for each domain, stream gates one cycle
       behind it (the current RTL)
     - 81871e8
     - 66,822
     - FAIL
     - ``81871e8_new``

Both trees of every run passed the workload with
``bg2_z192_iteration_cycles`` at 1,494. The first thirteen traces are byte
for byte the same file, so every step up to 4c70820 also equals the first
RTL directly. Each run took 2.5 to 4 minutes at two threads.

The current RTL's trace differs from cycle 66 on, where ``desc_ready``
rises one cycle later than before (``desc_valid,ready: old 01, new 00``).
The stream ports now open three ``clk`` cycles after the release instead
of two, and the bench's stimulus follows the ports, so the rest of the
trace moves too (3,746 of the later cycles differ from the old trace
shifted by one). The workload still passes with the same iteration
figure. The match cannot hold across a change of the release latency, so
the current RTL is matched against 4c70820 from here on.

Two copies of the current RTL with one change each, kept outside the
repository, checked the match itself:

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - change in ``decode_control``
     - result
     - what the match printed
   * - the decode starts one cycle after the load reports done
     - FAIL
     - first difference on cycle 11,966, ``m_dec_tkeep`` ``ff`` against
       ``00`` (folder ``HEAD-31f7d37_neg2``)
   * - a new job is taken one cycle after the sequencer returns to idle
     - PASS
     - 66,822 cycles equal (folder ``HEAD-31f7d37_neg``)

The match fails, as it must, on the first copy, whose trace moves although
both trees pass the workload. The second copy is a miss, which stays
listed here. Its delay moved no port value in the workload, most likely
because no job is waiting when the sequencer returns to idle. Such cycles
were not counted. A change that moves only back-to-back decode jobs can
therefore pass the match.

The match covers the workload alone. Its output is always ready, APB
carries only the counter reads at the end, the scan pins are static, the
core is reset once at the start, and Verilator starts the design from zero
rather than from random values. Cycle-exact behaviour under output
backpressure, APB traffic during a decode and resets in mid-traffic is
therefore not shown by the match. Those runs of the bench check the packets
and counters, not the cycles.

Running
-------

The bench is built once with the design, its SRAM models and the model of
the clock gate cell, and then run once for each run from the project root:

.. code-block:: sh

   verilator --binary --timing -j 2 --timescale 1ns/1ps --Mdir build/bench \
       --top-module cobourg_ldpc_tb tb/cobourg_ldpc_port_monitor.sv \
       tb/cobourg_ldpc_tb.sv RTL_FILES rtl/sim/fakeram_256x128.v \
       rtl/sim/fakeram_256x64.v -v CLOCK_GATE_MODEL
   build/bench/Vcobourg_ldpc_tb +test=reset_core +period_ns=0.943

``RTL_FILES`` are the design files in package-first order, and
``CLOCK_GATE_MODEL`` is the sequential cell model of the ASAP7 library.
``+verilator+rand+reset+2`` starts the design from random values. The
sign-off adds ``+period_ns`` to every run.

Netlist simulations
-------------------

Two short testbenches in ``tb/netlist`` run on the routed netlist with the
kit's cell models, zero-delay and in four states:

- ``scan_shift_tb`` holds ``test_mode`` and ``scan_en`` at 1 with both
  resets inactive, shifts a pseudo-random sequence into every chain at
  10 ns and compares 256 bits at each ``scan_out`` after the chain's length.
  The lengths, first and last registers and the inversion of each chain
  come from the netlist, and must agree with the flow's chain report. An X,
  a wrong bit or a missing chain fails.
- ``reset_x_tb`` starts the netlist from X with ``test_mode`` and
  ``scan_en`` at 0, asserts both resets, releases ``rst_n`` after 40
  ``clk`` cycles and ``presetn`` after 4 ``pclk`` cycles, and runs 400
  idle cycles. ``s_llr_tready``, ``desc_ready``, ``m_dec_tvalid`` and
  ``pready`` must be 0 from the asserting edge on, and all six control
  outputs must be known after the release.

``make scan-shift`` and ``make netlist-reset`` also run a copy of the
netlist with one fault (chain 7 broken, or the ``m_dec_tlast`` register
without its reset) and pass only if that copy fails. Capture, the data
outputs and ``prdata`` are not checked by these runs.

Not covered here
----------------

The bench sees only the ports. Design review finding 6 (an APP macro never
takes a read and a write in one cycle, and a pass writes back at most 10
cycles after its last read) needs an assertion inside the RTL.

Some changes to the RTL give the same port values for every legal input,
so no run can show them. Padding entries of the base-graph table beyond the
316 circulants of BG1 and the 197 of BG2 are one example. The survivors of
the mutation check are of this kind and are listed below.

Mutation survivors
------------------

The sign-off's mutation check in the CI run on commit 1255825 left eight
survivors: three of the 30 mutants drawn over all modules and five of the 20
in control logic. Each was traced to the logic that the check changes, as
its reader sees the RTL, and no legal input moves a port. The
numbers are those of that draw, which can move when the RTL changes. Note
that the reader numbers the elements of an unpacked array from the top, so
bit 31 of ``window_valid[2]`` is position 0.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - change
     - why no port shows it
   * - 4
     - Bit 1 of the filler distance ``d`` forced to 1 in the load's
       comparison for slot 7 of bank 6.
     - The result changes only for a position ``x`` equal to ``d`` or
       ``d + 1`` with bit 1 of ``d`` clear, so ``x mod 4`` is never 3. At
       ``k = 1`` slot 7 holds ``x mod 8 = 7``. Every lifting size with ``k``
       above 1 is a multiple of 8, and so is ``K'``, so ``d`` is a multiple
       of 8, while slot 7 holds ``x mod 8`` from 8 - ``k`` to 7.
   * - 6
     - Clock of ``v2c`` FIFO entry 12 of lane group 7 inverted at its clock
       gate. The entry takes the same data half a cycle early.
     - Only a read at the edge at which the entry is written would differ.
       The head register reads an entry at least two stages after its
       write, and the 20-value limit keeps a write away from an entry that
       is still to be read.
   * - 11
     - Reset of the LLR port slice's valid flop lost.
     - The flop copies the port's handshake, whose ready flop is reset at
       the first edge of the synchronized reset, so the valid flop is 0 from
       the second edge on. Everything it feeds is reset. Only a reset of one
       cycle would show it, and ``rst_n`` lasts at least 40.
   * - 94
     - In combining bank 5, the address check of a half word that joins the
       entry moving up is inverted.
     - This needs a queued word and a queued half word in the bank, and a
       lone half word arriving in the cycle of the write grant. Only banks 0
       and 1 get groups that fast, at ``G`` of 1 or 2. Bank 5 gets at most
       three groups from two neighbouring windows, which its two entries
       take, and its next group several windows later.
   * - 97
     - Position 31 of window buffer 2 written on every segment into it.
     - Position 31 exists only at ``k = 4`` and is the last of a window.
       The segment that writes it fills the window and closes it, so earlier
       writes are overwritten, and a window closed before it leaves it
       invalid.
   * - 99
     - In combining bank 5, the used flag of half 0 inverted where a half 0
       group joins entry 0.
     - A group can join entry 0 only in the cycle after entry 0 took its
       word. The two halves of a word travel together when they are in one
       window, and otherwise half 0 comes first or several windows later, so
       a half 0 group never meets a waiting half 1 of its word.
   * - 109
     - ``all_idle`` ignores the window count.
     - A closed window at the head drains in the first cycle in which both
       buses are free, and a bank that takes a group is busy until it has
       written it. While the count is above 0 in ``JOB_FINISH``, a bus or a
       bank is therefore busy.
   * - 113
     - Position 0 of window buffer 2 marked valid as a spill target also
       without a segment write.
     - Every use of a window writes position 0 first, since a window opens
       at position 0 or takes a spill from position 0 up. The bit is
       therefore set before the window can close, and draining clears it.

The arguments for 6, 94, 99 and 109 were checked with counters in copies
of the RTL, which are not kept in the repository, over all twelve runs and
four random runs. The random runs give each lifting size of both graphs
three copies with random ``K'``, redundancy version, ``e`` up to twice the
circular buffer and extra beats, on back-to-back beats, and end each block
with a soft dump. The counters found:

- no cycle in which the head register reads a FIFO entry of group 7 as it
  is written, with entry 12 of group 7 written 1,832 times in the runs
  ``workload``, ``combine_bg2``, ``fail_then_pass`` and ``small_zc``;
- joins to the moving entry in banks 0 and 1 only (362 and 35 cycles in
  ``small_zc``, 900 to 1,100 and 170 to 250 in each random run), never in
  banks 2 to 7;
- no half 0 group meeting a waiting half 1 of its word, and no cycle in
  ``JOB_FINISH`` with the window count alone holding ``all_idle`` low.

The six combiner and load survivors (4, 94, 97, 99, 109 and 113) also
passed the four random runs on the check's own mutated design, while
combiner mutants 2, 21 and 101 failed them. Two of the faults, moved to
where traffic reaches them, make the bench fail. The inverted address check
in bank 0 or bank 1 fails ``small_zc``. The filler fault of mutant 4 moved to slot 0 or slot 2
of bank 6 fails ``combine_bg2`` at the ``boundaries`` case, which the other
runs miss.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - mutants
     - test
     - run
   * - 4, 6, 11, 94, 97, 99, 109, 113
     - none can fail
     - mutation run ``so_mut`` on commit 42450e9: all eight still survive,
       27 of 30 and 15 of 20 caught as before
   * - filler comparison at slot 0 or 2 of bank 6 (RTL copy)
     - ``boundaries`` in the ``combine_bg2`` run
     - fails at the dumps of ``K'`` = 176 and ``K'`` = 360
   * - inverted address check in bank 0 or 1 (RTL copy)
     - ``small_zc``
     - fails at packets 0 and 19

The draw moves with the RTL. On the RTL of commit 4fe0b7d (packed combiner
arrays), the mutation check of CI on commit 712d6af caught 26 of 30 (86.7%,
at least 85) and 17 of 20 in control logic (85%, at least 70). Its
survivors were 4, 6, 11, 94, 99 and 109 as above, and a new one, 29, in
the descriptor unit's scan size (``(zc == 8'd192) ? 7'd64 : 7'd48``),
which is described with the other three below. Mutants 97 and 113 did not
survive that draw.

With the load-priority flip-flop in the arbiter (commit edbaa2c), the
mutation check on the RTL alone (run ``so_func``, ``--only
lock,design,bench,coverage,mutants``) caught 25 of 30 (83.3%, short of 85)
and 17 of 20 in control logic. The survivors are 4, 6, 11, 29, 94, 99 and
109 as above, and a new one:

- 12: ``free_entries >= 4`` stuck at 0 in the win term
  ``load_priority && (free_entries >= 4)``. In the base revision the flag's
  next state is 0, so the win term is 0 from the first clock edge and no
  input moves a port. The check's proof cuts library cells out of the
  design, so it takes the flag as a free input and cannot show this, and
  no test of the base can set the flag. It is a listed miss, and the bar
  is open in ``signoff/pending``.

The same mutant survives in the ECO revision (run ``so_eco_func``, 26 of 30
and 17 of 20 caught, both bars met), where the term is live. There it moves
only cycles: a load that should win waits for the combiner as in the base
revision, and every packet and sum stays the same, so the top-level bench
passes. The arbiter's unit bench checks every grant and would fail, but
the mutation check applies its mutants to the flattened top and compiles
that bench, another top, from the unchanged sources.

With the mends of the region check and of the reset synchronizers
(commits 4c70820 and 8d69ad5) the draw moved again. Mutant 29 is now an
inverted release condition in the descriptor unit's tag table, which the
``apb`` run catches. The check caught 26 of 30 (86.7%) and 17 of 20 in
control logic (85%), both bars met, with the survivors 4, 6, 11 and 12
and, in control logic, 94, 99 and 109, all described above (run ``so_fn``,
``--only bench,coverage,mutants`` on the mended base; the same figures for
the 1.15 GHz configuration in ``so_fast_fn``). The release race bench
catches no mutant that the top-level bench misses.

The ECO bench's ``combine_bg1`` run (``eco/tb.patch``) now checks the rule
at the ports. On one reset it runs the case twice. In the first pass the
first copy of tag 9 is held until the soft dump of tag 5's first checkpoint
starts, so that load runs alone. In the second that descriptor is taken at
once, so the clear of tag 9's region (102 words) runs against the load, and
its copy's beats are held back, so the input buffer stays empty and every
refused load may win. The start of the dump, counted from the last beat of
the checkpoint's copy, gives the load's end. The clear's delay to it must
be the reference model's within 3 cycles: the bench steps the model's
``BankArbiter`` rule (a step asks for every bank and keeps refused ones,
a capture cycle follows, the clear moves on when granted every bank), which
gives 77 cycles with the rule and 102 without it. The ECO RTL gives 76; the
RTL with mutant 12 made by hand (``free_entries >= 5'd4`` replaced by
``1'b0`` in ``load_wins``) gives 101 and the run fails. In the mutation
check of the ECO revision (run ``so_eco_mut``, ``--only mutants`` on commit
6590eca) ``combine_bg1`` catches mutant 12, and the check catches 27 of 30
(90.0%) and 17 of 20 in control logic (85.0%); the survivors are 4, 6, 11,
94, 99 and 109 as above. Both passes then finish the case, and every packet
is checked. The wins in this run all fall on the clear's writes of zeros,
and none can fall on a read-modify-write: outside a clear a bank is asked
for at most two cycles running (a write, then the next read), and a load's
request only shrinks within a step. The ``rmw_win`` run of the extra bench
(case ``rmw_win``, a counter bound into the arbiter) saw the load refused
by one in 140 cycles, at most 2 in a row, and no win. ECO copies that drop
or reorder a delayed write pass all 13 runs, and coverage misses the bank
engine's refused branches. A scratch arbiter that lets the load win every
contested write gives 23 such wins, 14 before a same-word read, and the
reordered or dropped write (held-request assertion off) then fails the
last dump.

Attempts on survivors 4, 6, 11 and 29
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation check on the RTL of commit 5cc6206 (run ``mutcheck``, ``--only
lock,design,bench,coverage,mutants``) drew the same mutants as ``so_func``
and gave the same survivors (run record mutants-6).
We made three attempts on each of 4, 6, 11 and 29:

- by hand, in a scratch copy of the RTL changed as the check changes it,
  through all twelve runs of the bench, each from zeros and from a random
  start (``+verilator+rand+reset+1``), 24 runs a mutant;
- the same 24 runs on the check's own mutated design, chosen with
  ``+signoff_mutant``;
- a targeted input on both, with counters in a further scratch copy of the
  RTL that show whether the input reaches the changed logic.

The targeted cases were written with the generator's ``Case`` class at
fixed seeds and run in place of ``small_zc``. ``sweep_a`` (seed 4141) and
``sweep_b`` (4143) give a soft dump for every multiple of 8 of ``K'``
across column 2, 85 blocks at BG2 ``Zc`` = 128, 192 and 60 and BG1
``Zc`` = 176 and 64. ``fifo_sizes`` (4242) decodes every lifting size that
uses lane group 7 (60, 64, 120 and 128 on both graphs, 192 on BG2), with
all rows and with 4. The scratch copies, the counters and these cases are
not kept in the repository.

Every run passed on every copy, so none of the four can be caught, and the
bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - targeted input and counters
     - why no port shows it
   * - 4
     - ``sweep_a`` and ``sweep_b`` give 587 captures of slot 7 of bank 6
       in a filler column, 22 of them with the position within 8 of ``d``,
       and none with a changed flag. The twelve runs give 1,180 such
       captures, none changed.
     - As argued above. A count over every legal ``bg``, ``Zc`` and
       ``K'``, every column and word finds no slot 7 in any bank whose
       flag the fault changes, and every other slot in every bank. The
       same fault at slot 0 of bank 6 fails ``combine_bg2`` and both
       sweeps.
   * - 6
     - ``fifo_sizes`` writes entry 12 of group 7 662 times. In it and the
       twelve runs the head register never reads the entry at the edge
       that writes it. A read comes at least 3 cycles after its write, and
       the next write at least 20 cycles after the read.
     - As argued above.
   * - 11
     - ``reset_core`` and ``reset_both`` assert ``rst_n`` for the minimum
       40 cycles while beats stream. The slice takes a beat at the first
       edge of the synchronized reset 2 and 1 times, and the next edge is in
       reset every time.
     - As argued above. The second edge of the reset clears the count, so
       the beat is never read. With ``rst_n`` held for one cycle, below the
       minimum, in a scratch bench, both runs still passed on the mutant.
       There the slice took no beat at the one edge of the synchronized
       reset.
   * - 29
     - ``desc_errors`` refuses a BG2 ``Zc`` = 192 first copy for lack of
       room (52 free words), and ``small_zc`` allocates at ``Zc`` up to
       64.
     - The reader keeps a two-bit select of 64 and 48, which differ in
       bits 6 to 4, and the check sets its low bit, so 192 gives 112 lanes.
       It also inlines ``lanes`` once a call, and the changed
       copy is the one that ``groups`` reaches from the ``k`` = 1 arm of
       ``words``, within the scan size's ``region_size``. That arm is taken
       only for ``Zc`` up to 64, and the changed constant only for 144 and
       192, so no descriptor reaches it.

A wider change, with 112 lanes in every inlined copy of the scan size, was
also run. It fails ``desc_errors`` at descriptor 18, which it accepts
instead of refusing with code 2, so that run catches the change wherever a
descriptor can reach it.
