Cobourg-LDPC specification
==========================

Cobourg-LDPC is the PDSCH slot-aggregation soft combiner and layered LDPC
decoder of a RedCap handset modem. It is one flat hard block in ASAP7,
clocked at 1.06 GHz (943 ps), with 24 single-port SRAM macros. The ports,
descriptor, output packets, registers and resets are in the interface note
(Cobourg-LDPC interface). This note fixes the arithmetic, the memory
layouts, the decoding schedule and the sizes that follow from them.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 64
     - check rows processed side by side
   * - ``W_BOUND``
     - 10
     - cycles from a pass's last APP read to its first APP write
   * - input buffer
     - 16 beats
     - between the LLR register slice and the combiner

The block keeps 64 lanes. At Zc = 192 every lane count from 48 to 63 needs four
passes of 48 rows instead of three of 64, so the APP port is busy
``2 x 4 x 197 = 1,576`` cycles an iteration instead of 1,182. For BG2 at
Zc = 192 with all 42 rows, the cycle model (see Decoding schedule) gives
1,950 cycles an iteration at 48 lanes, and the same at every count up to 63,
against 1,494 at 64 lanes, which the workload run also measures on the
RTL. Both are within the limit of 2,000 cycles, but 48
lanes leave 50 cycles (2.5%) of margin where 64 lanes leave 506 (25%). That
margin has to absorb any stall or schedule change that the model does not
hold, so the quarter of the lane cells that 48 lanes would save (see Size)
is not worth it. BG1 at Zc = 176 takes four passes of 44 rows at either
count, 2,937 cycles an iteration. The model takes the lane count as
``--lanes``.

Passes
------

A lifting size Zc is processed in ``k`` passes of ``P = Zc / k`` lanes, where
``k`` is the smallest divisor of Zc with ``Zc / k`` at most 64. In pass ``p``
of a layer, lane ``j`` handles row ``k j + p`` of the layer. For the lifting
sizes used here ``k`` is 1 up to Zc = 64, 2 from 72 to 128, 3 for 144 and 192,
and 4 for 160 and 176.

APP layout
----------

Column ``c`` of the base graph holds codeword positions ``c Zc + x`` for
``x`` from 0 to Zc - 1. Position ``x`` belongs to class ``q = x mod k`` at
index ``i = x div k``. A class has ``P`` values, kept as ``G = ceil(P / 8)``
groups of eight, value ``i`` in slot ``i mod 8`` of group ``i div 8``. The
``k`` classes of a column are packed group after group: global group
``g = q G + (i div 8)`` goes to bank ``g mod 8`` at word ``c W + g div 8``,
with ``W = ceil(k G / 8)`` words a column. Slot ``s`` of a word is bits
``8 s + 7 : 8 s``. Slots that no position uses hold 0.

A class then lies in at most eight consecutive groups, one word in each bank
it uses, so one pass of one column is a single read of all eight banks. For
a shift ``s`` (the base graph's value mod Zc), pass ``p`` reads class
``q = t mod k`` with ``t = (p + s) mod Zc``, and lane ``j`` takes index
``(j + t div k) mod P`` of that class.

.. list-table::
   :header-rows: 1

   * - case
     - k
     - P
     - G
     - W
     - APP words a bank
   * - BG1, Zc = 176
     - 4
     - 44
     - 6
     - 3
     - 204
   * - BG1, Zc = 160
     - 4
     - 40
     - 5
     - 3
     - 204
   * - BG1, Zc = 144
     - 3
     - 48
     - 6
     - 3
     - 204
   * - BG2, Zc = 192
     - 3
     - 64
     - 8
     - 3
     - 156
   * - Zc = 128
     - 2
     - 64
     - 8
     - 2
     - 136 (BG1), 104 (BG2)
   * - Zc = 64
     - 1
     - 64
     - 8
     - 1
     - 68 (BG1), 52 (BG2)

``W`` is at most 3 for every lifting size, so a block needs at most 204 of
the 256 words of each APP bank.

Combining layout
----------------

Each transport block owns a region of ``R = ceil(Nc W / 2)`` words in every
combining bank, starting at word ``base``, with ``Nc`` = 68 (BG1) or 52
(BG2). APP word ``w`` of bank ``b`` is half ``w mod 2`` of combining word
``base + w div 2`` of the same bank (half 0 in bits 63:0). A load is
therefore a bank-to-bank copy. A region is 102 words at BG1, Zc = 176, so
two such blocks fit, and three at BG2, Zc = 192 (78 words).

When the load copies a word, it replaces every value at a filler position
(codeword positions ``K'`` to ``K - 1``) with +127. The punctured columns 0
and 1 are never combined and load as 0.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rule
   * - LLR
     - 6-bit signed
     - -32 to +31
   * - combined sum, APP value
     - 8-bit signed
     - saturated to -127 .. +127
   * - check magnitude ``m``
     - 4-bit unsigned
     - ``min(15, |v2c| >> qshift)``
   * - check message ``c2v``
     - 8-bit signed
     - ``+/- max(m - beta, 0) << qshift``, at most 120
   * - ``v2c``
     - 8-bit signed
     - ``sat(APP - c2v_old)``
   * - new APP value
     - 8-bit signed
     - ``sat(v2c + c2v_new)``

``sat`` saturates to -127 .. +127, and every sum is formed at full width
first. A value is negative when its sign bit is 1, and ``sign(0)`` is
positive.

For one row of degree ``d``, with its columns in base-graph order
``0 .. d - 1``:

- ``min1`` is the smallest ``m`` of the row and ``idx`` the first column
  that has it; ``min2`` is the smallest ``m`` of the other columns.
- ``sgn[j]`` is the sign of ``v2c`` at column ``j``, and ``par`` is the XOR
  of all ``sgn``.
- The magnitude sent to column ``j`` is ``min2`` if ``j = idx``, else
  ``min1``, less ``beta`` and not below 0. Its sign is ``par XOR sgn[j]``.

``qshift`` sets the step between the 4-bit magnitudes and the 8-bit values,
so that sums of many copies can still be corrected. The row record keeps
``min1``, ``min2``, ``idx`` and ``sgn``. In the first iteration of a decode
``c2v_old`` is 0 for every row.

Row records
-----------

A record is 32 bits: ``min1`` in bits 3:0, ``min2`` in 7:4, ``idx`` in 12:8
and ``sgn[j]`` in bit 13 + j (19 columns at most). A pass of ``P`` rows has
``ceil(P / 4)`` groups of four records, lane ``4 n + r`` in bits
``32 r + 31 : 32 r`` of group ``n`` of the pass. Passes are numbered in
decoding order within an iteration, ``pi = k L + p`` for pass ``p`` of layer
``L``, and their groups are packed without gaps: group ``n`` of pass ``pi``
is global group ``h = pi ceil(P / 4) + n``, word ``h div 8`` of row-state bank
``h mod 8``. BG1 at Zc = 176 needs ``46 x 4 x 11 = 2,024`` groups and BG2 at
Zc = 192 needs ``42 x 3 x 16 = 2,016``, of 2,048.

Decoding schedule
-----------------

Layers run in order 0 to ``rows - 1``, and each layer runs its passes in
order. A pass reads one class word a column, for the row's columns in
base-graph order, and each read takes all eight APP banks. After the pass's
last read the lanes form the new check messages and write the ``d`` new
values back, in the same column order, on ``d`` consecutive cycles. The
first write is exactly ``W_BOUND`` = 10 cycles after the last read.

Rules of the APP port:

- A write slot is fixed. A read that would take the port in a write cycle
  waits one cycle.
- A pass's last read waits until its write slots fall after the previous
  pass's last write, so write-backs never overlap.
- A read of a column and class waits while a write to that column and class
  is pending from an earlier pass.
- At most two passes are in flight: a pass starts reading only after the
  pass two before it has written its last value.
- A read waits while 20 values are read and not yet written back, the depth
  of each lane's ``v2c`` FIFO. This binds only on BG1, whose rows reach
  degree 19.

The 10 cycles, counted from the cycle whose edge takes the last read
address:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - read data registered beside each APP bank
   * - 2
     - bank offset undone, towards the lanes
   * - 3
     - P-lane cyclic rotation
   * - 4
     - ``v2c`` and magnitude
   * - 5
     - ``min1``, ``min2`` and ``idx`` final
   * - 6
     - ``c2v_new`` and the new value of the first column
   * - 7
     - inverse rotation
   * - 8
     - bank offset, towards the banks, by up to 3 groups
   * - 9
     - rest of the bank offset (4 groups), write data registered beside each
       APP bank
   * - 10
     - write address and data taken by the APP macro

The cycle model of the reference model gives, for BG2 at Zc = 192 with all
42 rows, 1,494 cycles an iteration in steady state and 1,507 for the first,
of which 1,182 use the APP port (197 circulants, three passes each, a read
and a write). The target is 2,000. BG1 at Zc = 176 with all 46 rows takes
2,937, since its rows of degree 19 fill the ``v2c`` FIFO.

Stopping rule
-------------

When a pass reads, each lane forms the XOR of the hard decisions of the
values it reads, the row's parity check. When it writes, each lane notes
whether a new value has a different hard decision from the value read. A
layer is clean when every parity check of its rows is 0 and no value it
writes changes its hard decision. The decoder stops after the write-back of
the first layer that completes a run of ``rows`` consecutive clean layers,
and the iteration that layer belongs to is reported. The hard decisions
are then constant over one whole sweep and satisfy every check, so the
syndrome is zero. No later layer writes the APP memory after a stop.

On a stop the CRC of ``K'`` hard decisions is checked (TS 38.212 section
5.1, CRC24A or CRC16). Without a stop after ``max_iter`` iterations the
decode fails and its hard decisions are still sent.

Size
----

Synthesis of the RTL of commit 687ae73 (run route-4) gives 144,949 cells, of
which 38,491 are registers and 24 are the macros. The netlist is flat.
Registers keep their RTL names, so their count by unit is exact, but 106,114
gates have made-up names. ``make unit-cells`` gives each such gate the unit
of the nearest register or macro that it feeds, so a gate that feeds two
units is counted once, for the nearer. As a check, ``make synth-units``
synthesizes the same RTL with every module kept and logic still optimised
across the borders, and names every gate after its module. That run gives
152,165 cells and the same registers. Most of the 7,216 extra cells lie in
the decoder's own logic. Of the other units above 1,000 cells, the sequencer
differs by 7% and the rest by at most 3%. The small units and the logic at
the macro pins differ more, because the two counts place shared gates
differently.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - cells, unit report
   * - decoder lanes (64)
     - 57,578
     - 21,824
     - 58,304
   * - decoder cyclic shifter
     - 21,194
     - 3,080
     - 20,883
   * - decoder layer sequencer, with the base-graph table
     - 15,129
     - 2,711
     - 14,074
   * - decoder, other (pipeline, row rotators, clock gates)
     - 11,873
     - 4,104
     - 19,031
   * - decoder stop unit
     - 174
     - 24
     - 153
   * - combiner
     - 16,626
     - 2,700
     - 16,901
   * - descriptor unit
     - 6,765
     - 1,443
     - 6,732
   * - output unit
     - 4,716
     - 807
     - 4,634
   * - load unit
     - 3,777
     - 626
     - 3,802
   * - LLR input
     - 2,643
     - 853
     - 2,625
   * - APB registers, with their synchronizers
     - 1,023
     - 209
     - 996
   * - decode control
     - 369
     - 100
     - 250
   * - reset synchronizers
     - 32
     - 10
     - 30
   * - macros and the logic at their pins
     - 2,991
     - 0
     - 1,881
   * - top level, feeding ports only
     - 59
     - 0
     - 1,869
   * - total
     - 144,949
     - 38,491
     - 152,165

The reset row counts the five two-flop synchronizers of that RTL. With one
synchronizer for each domain and a port reset flop for each stream
interface (see "Clocks, resets and test"), ``make unit-cells`` on commit
8d69ad5 gives the row 28 cells and 7 registers out of 143,211 cells, and
``make synth-units`` gives it 26 cells.

The row rotators and the base-graph table hold no register, and the bank
arbiter holds only the load-priority flip-flop. Synthesis does not keep them
apart. Their gates are counted
with the registers or macro pins that they feed, and in the unit report with
the module that instantiates them (the arbiter's with the top level).

The decoder takes 105,948 cells (73%) and 31,743 registers. A lane is about
900 cells, 341 of them registers. The input side
(LLR input, descriptor unit, combiner and load unit) takes 29,811 cells
(21%). Registers are 27% of all cells. The early estimates of about 56,000
and then 65,000 cells are replaced by these counts. The sign-off limits allow
290,000 cells, twice the count of the frozen RTL.

Floorplan
---------

The core is a 1.6:1 rectangle with its long edge south, sized for 46%
starting utilization from the synthesized cell area and the 28,090 um2 of
macros. Synthesis of the RTL gives 144,949 cells, so the die is
425.6 x 267.5 um (113,848 um2), with the core 2 um inside it (run route-4).
The first synthesis gave a die of 414.5 x 260.6 um. The RTL was frozen with
the pin order at the tag ``rtl-freeze``; a later RTL change needs a reason
from a report, a review or a failing test. Three such changes came since. The reset
bypass cell added 1,024 cells and moved the die edges by 0.5 um. The
load-priority flip-flop, which makes room for the ECO revision (see "ECO
revision"), left synthesis with 143,797 cells and the die at
425.2 x 267.25 um (113,635 um2, run route-8), with the pin order unchanged.
Release 1.0's die, from the constraints of its commit, is
425.572 x 267.483 um (113,833 um2, aspect 1.591, release run signoff-8).
The mends of the region check and of the reset synchronizers changed the
synthesized area, and release 1.3's die is 425.074 x 267.171 um
(113,567 um2, aspect 1.591, whole run signoff-12), with the pin order
unchanged.

- The bank array stands at the north centre: eight columns, each a
  combining macro over an APP macro, in four facing pairs. The macros' pins
  all lie on one edge, so the west column of each pair is mirrored and both
  face the 15 um pin channel between them. The combining row is flipped so
  that its control pins face an 8 um spine above the APP row, where the
  arbiter and the address multiplexers sit.
- The row-state macros stand in two stacks of two facing pairs against the
  west and east edges, from the south edge up. Lanes 0 to 31 lie west and 32
  to 63 east, between the stacks and under the APP row, so the lane band
  spans the full width between the stacks.
- Every wide port is on the south edge, west to east: LLR input, descriptor,
  decoded output, each bus from bit 0 up and followed by its controls. APB,
  clocks, test pins and the resets are on the west edge, north to south,
  with ``rst_n`` at its south end. The order is written in
  ``flow/pin_order.txt`` and is held from RTL freeze on.
- Macros are placed in R0, MX, MY or R180 only, flush with the core edges or
  with row halos that keep 14 um rows, which still get taps.

Power uses M1 and M2 rails, M5 and M6 straps (M5 over every macro to reach
its M4 supply stripes), sparse M7 straps and an M8 and M9 mesh whose M9
straps are the block's supply pins. Signals use M1 to M7.

Spare cells
~~~~~~~~~~~

The base layout carries a field of spare cells, so that a late change of
the control logic can be made on the metal layers alone, with every cell,
its place and the fill kept as taped out. The ECO revision's arbiter rule
is the first such change, and we plan for changes of about 60 gates and
three flip-flops. Every spare cell is named ``spare_<region>_<cluster>_<n>``,
by which the floorplan check and a metal-only ECO find it. The plan is kept
in ``flow/spare_cells.txt``, which the placement step and the check both
read.

The rule reads the grants (``refused`` is the OR of ``load_req &
~load_grant`` over the eight banks) and ends at the two flip-flops of the
refusal count and at the data input of the load-priority flag, so its path
starts inside the grant loop and ends outside it. Synthesized, it is 15
gates and two flip-flops. Mapped onto the spare kinds alone it is 27 gates:
12 inverters, 5 NOR2, 4 OAI21, 3 NAND2 and 3 AOI21. The cluster mix follows
that profile, with two-input AND and OR added so that a change needs fewer
inverters.

.. list-table::
   :header-rows: 1

   * - cell
     - grant cluster
     - regional cluster
   * - INVx2
     - 12
     - 6
   * - NAND2x1
     - 5
     - 3
   * - NOR2x1
     - 5
     - 3
   * - AOI21x1
     - 4
     - 2
   * - OAI21x1
     - 4
     - 2
   * - AND2x2
     - 2
     - 1
   * - OR2x2
     - 2
     - 1
   * - AO22x1
     - 2
     - 1
   * - XOR2x1
     - 2
     - 1
   * - BUFx4
     - 2
     - 1
   * - BUFx2, RVT (hold)
     - 2
     - 0
   * - gates
     - 42
     - 21
   * - SDFHx1 (scan flip-flop)
     - 2
     - 2
   * - TIELOx1
     - 11 (82 tied inputs)
     - 6 (43 tied inputs)
   * - TIEHIx1
     - 1
     - 1

Grant clusters are SLVT except the hold buffers, and regional clusters
LVT, the flavour that repair gives most control paths. The kit has no
two-input multiplexer, so AO22 with an inverter makes one. The flip-flops
are SDFHx1, the scan form that the arbiter's registers and the
load-priority flag map to.

The rule has one clock period from the start registers of the grant loop
to the count and the flag. In the base layout at SS the last of the grant
cells settles 856 ps after the clock edge at the ``clk`` port, and the
flag's data is needed by 1,206 ps: the period, plus the flag's 315 ps of
clock latency, less the 30 ps of uncertainty and the 23 ps setup of
SDFHx1. The rule's gates and wires therefore have 350 ps at 943 ps and
about 276 ps at 869 ps. The flag lies about 80 um from the grants, so much
of that goes to wire.

Size and place
^^^^^^^^^^^^^^

- Four grant clusters give 168 gates and 8 flip-flops, over twice a
  change of the mission's size, and one cluster holds the whole rule. They
  are anchored on the load requests and grants, found by query: the
  requests are the outputs of the pending flops, and the grants are the
  cells that lie within four cells after a pending flop and within four
  cells before a capture flop's data input (33 cells). Three clusters
  share these points, cut into groups along x, and the fourth stands
  beside the flag. Each lies within 10 um of its flag or of a grant.
- Every other control unit has one regional cluster per 4,000 cells of
  its logic (Size), at least one. The lanes, the cyclic shifter and the
  row-record registers have none, since a change there is 64 copies or a
  change of the datapath. The decoder's own three clusters therefore serve
  the row rotators and the pipeline around them.
- A unit's registers are sorted along the axis of their wider spread and
  cut into one group of equal count for each of its clusters. A cluster
  aims at its group's centre and takes the nearest window of 4.32 x
  4.32 um with twice its area free and two registers of its clock, at
  least 10 um from every other cluster. A regional cluster keeps clear of
  the spine, which belongs to the grant clusters, and of the 12 pin
  channels.
- A regional cluster lies within 20 um of its group's centre. The bank
  array's only rows are its pin channels and its spine, so a group whose
  centre lies in the array is served from outside it, within 100 um,
  since every point of the array lies within 97 um of its open west,
  south or east edge. Two combiner groups and the load unit's are placed
  so, the farthest 82 um away.

.. list-table::
   :header-rows: 1

   * - region
     - unit
     - cells
     - clusters
     - register prefixes
     - registers
   * - ``combiner``
     - combiner
     - 16,626
     - 5
     - ``u_combiner.``
     - 2,700
   * - ``sequencer``
     - decoder layer sequencer
     - 15,129
     - 4
     - ``u_decoder.u_sequencer.``
     - 2,711
   * - ``decoder``
     - decoder, other
     - 11,873
     - 3
     - ``u_decoder.west_``, ``u_decoder.east_``
     - 8
   * - ``descriptor``
     - descriptor unit
     - 6,765
     - 2
     - ``u_desc_unit.``
     - 1,443
   * - ``output``
     - output unit
     - 4,716
     - 2
     - ``u_output_unit.``
     - 807
   * - ``load``
     - load unit
     - 3,777
     - 1
     - ``u_load_unit.``
     - 626
   * - ``llr``
     - LLR input
     - 2,643
     - 1
     - ``u_llr_input.``
     - 853
   * - ``apb``
     - APB registers
     - 1,023
     - 1
     - ``u_apb_regs.``
     - 209
   * - ``control``
     - decode control
     - 369
     - 1
     - ``u_decode_control.``
     - 100
   * - ``stop``
     - decoder stop unit
     - 174
     - 1
     - ``u_decoder.u_stop.``
     - 24

The placement step writes the prefixes and their register counts into its
report, ``spares.txt``, and stops on a prefix that matches no register.

``flow/spares.tcl`` places the field once detailed placement is done, and
finds the grants, the flag, the macro rows, the spine, the channels and the
registers by query. The logic is locked while the spare cells go to the free
sites nearest their places, and the tie cells go last, each to the middle
of its inputs. A first version placed the field after global placement, and
legalization and placement improvement then moved 144,955 cells of the logic
by 0.25 um on average all over the die, so that the tree and every repair
after it came out different (run spares-2). Now the logic keeps the base's
placement exactly, and the tree's latency is within 1.2 ps of the base's.
The spare cells stay movable afterwards, because held in place they made
the tree builder put its buffers around them, and one such tree took 2,700
more hold buffers.

Ties, clocks and scan
^^^^^^^^^^^^^^^^^^^^^

- Every gate input and every spare flip-flop's data input is tied low,
  one TIELOx1 for at most 8 inputs, each within 5 um of it, so that a
  change frees an input on metal. The kit's Liberty gives tie cells no
  capacitance or fanout limit, hence the project's own rule. One TIEHIx1
  per cluster gives a constant 1. Outputs are left open. Gates, tie cells
  and tie nets are ``dont_touch``.
- A cluster's flip-flops stand side by side, within 3 um, and are clocked
  from their region's clock. A region takes the one of its registers'
  clocks that clocks the fewest registers of the block, which is ``pclk``
  for the APB registers (45 of their 209) and ``clk`` elsewhere.
- The flip-flops come off the clock net while the tree is built, and each
  cluster's pair then goes onto the leaf of the register of its clock
  nearest to it. Left on the net, the extra sinks changed the tree's shape
  from one trial to the next and repair after it took 1,093 to 4,369 hold
  buffers (run spares-1). Off it, the tree is built for the sinks of the
  base alone. Both flip-flops of a change then come from one cluster and
  share one leaf, and hold at a changed path is fixed with the RVT hold
  buffers or by routing.
- SE goes to the scan enable. Each flip-flop is spliced into a shortest
  chain of its clock, ahead of the register of that chain nearest to it,
  so the clk chains hold 2,565 or 2,566 registers and the pclk chain 43.
  The chain order after the tree takes them in with the rest, so a change
  that takes one needs no clock or scan wire. They are made ``dont_touch``
  after that, since before the tree a ``dont_touch`` flip-flop stops the
  tree builder. They run on the free clock, with no clock gate.

Cost
^^^^

``make spare-cost`` sums the field from the kit's Liberty. The leakage is
the value without a state condition, and the tied figure the mean over the
states that low inputs allow. The clock power of a flip-flop is the
internal energy of its clock pin in the functional mode at a 40 ps slew,
and the charge of the pin itself, without the leaf's wire.

.. list-table::
   :header-rows: 1

   * - field
     - clusters
     - cells
     - area
     - leakage, SS 0.63 V 100 C
     - leakage, TT 0.7 V 25 C
   * - grant (SLVT)
     - 4
     - 224
     - 20.30 um2
     - 13.09 uW (10.01 tied)
     - 2.15 uW (1.87 tied)
   * - regional (LVT)
     - 21
     - 630
     - 62.15 um2
     - 6.09 uW (4.62 tied)
     - 0.63 uW (0.56 tied)
   * - total
     - 25
     - 854 (609 gates, 50 flip-flops, 195 tie cells)
     - 82.45 um2 (0.07% of the die)
     - 19.18 uW
     - 2.78 uW

A spare flip-flop on ``clk`` takes 1.92 uW at TT (SLVT) or 1.62 uW (LVT)
at 943 ps, and 2.08 or 1.76 uW at 869 ps. The two on ``pclk`` take
0.15 uW each. The 48 on ``clk`` thus add about 80 uW at 943 ps, 0.7% of
the clock network's 11.7 mW on the workload (run power-1). The run record
gives the figures that the timer measured on the routed layout.

The CI floorplan check holds the field to this plan on the placed and on
the routed layout: count by kind and region, the tie rule, open outputs,
flip-flops on the free tree of their region's clock, a cluster's pair on
one clock net, SE on the scan enable and the flip-flops in the chains,
and each cluster within its distance and, if regional, clear of the spine
and the pin channels. Its self-test must fail on copies with a cluster
removed, with a tie net of 16 inputs, with a regional cluster moved into
the spine and with the APB cluster's flip-flop moved onto ``clk``.

Clocks, resets and test
-----------------------

``clk`` clocks everything but the APB registers, and ``pclk`` clocks
``apb_regs`` alone. Every crossing goes through ``sync_2ff`` or through the
APB request and acknowledge handshake, whose held address, data and read
word are sampled only after the synchronized level arrives. The SDC bounds
each crossing to one core period with ``set_max_delay`` and removes its hold
check.

Each reset input is taken as data by one two-flop ``reset_sync`` of its own
domain (``u_rst_core`` on ``clk``, ``u_rst_apb`` on ``pclk``), and every
register of the domain resets synchronously from its output, because the
kit's scan flops have no reset pin. So that no port completes a transfer
while its logic is in reset, ``s_llr_tready``, ``desc_ready``,
``m_dec_tvalid`` and ``pready`` are gated by the raw reset input, which
holds them low from the asserting edge, and by a synchronized reset, which
holds them low until the logic is released. ``pready`` takes the APB
synchronizer's output. Each stream interface has its own port reset flop
(``reset_sync_copy``: ``u_rst_llr``, ``u_rst_desc`` and ``u_rst_out``),
placed beside its ports, which follows the output of ``u_rst_core``. Its unit
sees the other side of the handshake (``s_llr_tvalid``, ``desc_valid`` and
``m_dec_tready``) through the same flop, so it takes a transfer only when
its port shows one. The ports open one ``clk`` cycle after the core logic. From the rise of
``rst_n``, the two synchronizer flops and the port reset flop open the
stream ports at the third rising edge of ``clk``, or the fourth if the first
flop resolves the release late, and the next cycle can carry the first
transfer.

Every clock gate's enable includes the synchronized reset, so gated flops
take their reset values. ``test_mode`` bypasses the synchronizers and the
port reset flops. The bypass is an AO22 cell inside each wrapper, so that
synthesis cannot merge it into the logic that reads the reset, where a
consensus term would let the raw reset reach the registers with
``test_mode`` at 0.

Scan is full: every flop but those of the synchronizers and the port reset
flops becomes a scan flop, stitched by location into 16 chains, 15 on
``clk`` and one on ``pclk``. In ``shift`` both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

The SRAM clock pins are taken off the clock net before clock-tree synthesis
and joined to the register tree after it, so that they are clocked ahead of
the registers that drive their inputs. The first routed layout has 352 ps of
insertion delay and 35 ps of skew at SS (run signoff-1).

ECO revision
------------

Two revisions are delivered. In the base revision the bank arbiter always
gives a contested combining bank to the combiner, and a load waits until the
combiner lets the bank go. The ECO revision adds a fairness rule: a decoder
load that has been refused three cycles running wins every bank it
requests in the next cycle, unless the LLR input buffer has fewer than four
free entries.

The base revision already contains the rule's grant equations and its flag,
``load_priority``, whose next state is 0 there. The flag is a flip-flop cell
of the library (``u_load_priority``), because synthesis folds a register of
the RTL with a constant next state into its readers, and the combiner's
logic for a refused request would then be lost from the base netlist. The
ECO patch ``eco/rtl.patch`` adds the two-bit refusal count and gives the
flag its next state. Both are outside the one-cycle grant loop, so the ECO
adds no gate to the loop. Its registers reset synchronously, like every
other register of the core domain. The patch also adds assertions at the
top level, which are given with the rule below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - register
     - bits
     - function
   * - ``load_priority``
     - 1
     - next state 0 in the base revision; equal to ``refusals == 3`` in
       every cycle in the ECO revision
   * - ``refusals``
     - 2
     - ECO revision only, refusals of the load in a row, held at 3
   * - ``free_entries``
     - 5
     - existing register of the LLR input, 16 less the beats in the buffer

The flag has no reset in the base revision. Its next state is 0, so it is
low from the first clock edge, well inside the 40-cycle minimum of
``rst_n``.

Grant equations
~~~~~~~~~~~~~~~

For each bank ``b``, in both revisions:

.. code-block:: text

   win           = load_priority & (free_entries[4] | free_entries[3] | free_entries[2])
   comb_grant[b] = comb_req[b] & ~(load_req[b] & win)
   load_grant[b] = load_req[b] & ~comb_grant[b]
   comb_we[b]    = comb_grant[b] & comb_req_write[b]
   comb_addr[b]  = comb_grant[b] ? comb_req_addr[b] : load_comb_addr[b]
   comb_ce[b]    = comb_req[b] | load_req[b]
   refused       = |(load_req & ~load_grant)

``free_entries[4:2]`` is nonzero exactly when 4 or more entries are free.
Every term comes from a flop: the request flops of the combiner and the load
unit, ``load_priority`` and ``free_entries``. The win term is one gate input
ahead of each bank's grant and, through the grant, ahead of its write
enable and address select. ``free_entries`` is updated with the buffer
count at every edge, so a beat counts from the cycle after it enters the
buffer, and a beat still in the port slice does not count. The register
sits with the LLR input near the south edge, and its five wires run to the
arbiter in the spine above the APP row. In the ECO revision ``refused``
feeds the count and the flag's next state, and nothing in the grant loop.

Refusal count
~~~~~~~~~~~~~

The load unit requests every bank whose word it has not yet read in the
current step, and keeps a refused bank's request until it is granted. A
cycle is a refusal when at least one bank that the load requests is given
to the combiner. The count is kept for the load as a whole, not for each
bank, because a step waits for its last bank anyway, and one count costs
three flops where a count for each bank would cost 24. It works as follows:

- It starts with the first refusal of a load and goes up by one on each
  further refusal in a row, up to 3.
- ``load_priority`` is set at the edge at which the count reaches 3 and is
  cleared at the edge at which the count clears, so it always equals
  ``refusals == 3``. It is a flop of its own so that the win term in the
  grant loop comes from one flop and not from a decode of the count. From
  the cycle after the third refusal the load wins every bank it requests
  while ``free_entries`` is 4 or more. While fewer entries are free the load
  goes on losing, the count stays at 3 and the priority stays set.
- It clears on every cycle without a refusal: a cycle in which the load is
  given every bank it requests (a win among them), a cycle in which the
  load requests nothing, and every cycle with the core reset asserted.

A win therefore empties the load's request for the step. The load unit
takes the cycle after a step's last grant to capture the data and requests
nothing in it, and the next step asks for all eight banks in the cycle
after that. This idle cycle clears the count, so every step starts a new
count, and a load is contested in at most four cycles of five: three
refusals and the win. Without the idle cycle the load could win one cycle in
four.

A load starts only from the idle state of the decode control and runs to its
final step, in which its request is empty. Loads never overlap, and the load
unit has no abort, so a load starts and ends with the count at 0. Discard
jobs and jobs of refused descriptors request no bank. A reset clears the
count at every clock edge while the synchronized reset is asserted, which
the 40-cycle minimum of ``rst_n`` covers.

While fewer than four entries are free the rule is off and the load gets
only the banks that the combiner leaves, as in the base revision. A
back-to-back stream behind a long copy keeps 15 or 16 beats in the buffer,
because the combiner takes fewer than one beat a cycle, so in that stream
the load wins nothing. It still ends, because each bank of a
read-modify-write has a free cycle between its read and its write. In the
``backtoback`` run the load won no cycle and every soft dump was exact.

The ECO revision adds these assertions, which fail a simulation run:

- ``load_priority`` equals ``refusals == 3`` (in the arbiter).
- A bank refused to the load is requested again in the next cycle, so a
  load never drops or ends with a refused request.
- A load step granted in full is followed by a cycle without a request.
- A bank refused to the combiner is requested again in the next cycle with
  the same write flag and address.

Meetings on one bank
~~~~~~~~~~~~~~~~~~~~

A combiner read-modify-write uses a bank for its read and for its write,
with one free cycle between them, and a clear uses it once a word. Each bank
of the combiner has one engine, which holds one request at a time and keeps
a refused request, with its write flag, address and data, until it is
granted. A load uses a bank for one read each step. The outcome of a cycle
in which both request one bank:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - combiner request
     - base revision
     - ECO revision
   * - read of a read-modify-write
     - combiner reads; the load keeps its request
     - as base, except that after three refusals in a row with at least
       four free entries the load reads, and the combiner reads the same
       word in the next cycle in which the bank is granted to it
   * - write of a read-modify-write
     - combiner writes; the load keeps its request
     - as base, except as above: the load reads, the write enable of that
       bank is off, and the sum waits in the bank's entry until the write
       is granted
   * - clear of a region word
     - combiner writes zeros; the load keeps its request
     - as base, except as above: the load reads the banks it requests, the
       other banks write zeros in that cycle and then request nothing, and
       the clear address moves on in the first cycle in which every bank
       still requesting is granted
   * - none (the free cycle of a read-modify-write, or idle)
     - load reads
     - load reads

The two read-modify-write rows of the ECO column never arise in this RTL.
Outside a clear a bank engine is busy for at most two cycles in a row (a
write and the next read), and then has its free cycle, in which the load
reads. The refusal count restarts after any cycle without a load request,
and each load step starts after one, so three refusals in a row come only
from a clear. The rows state what the arbiter would do, and the ECO bench
counts the load's meetings with read-modify-writes in the run ``rmw_win``
(at most two refusals in a row).

The combiner's own accesses cannot overtake a delayed one:

- A delayed write is followed by the next read of the same bank only once
  the write has been granted, so a read of the same word always sees the
  new sum.
- The entry holds one word. While its write waits, one more half word can
  enter the bank's second entry. The drain buses then stop, and the
  combiner takes beats only until its three windows are full.
- A clear starts only after the previous job has ended, and a job ends only
  when every bank has written its last word, so a delayed write never meets
  a clear.

A win thus moves one read or write of each bank it takes by one cycle, and
later accesses of that bank move with it. A clear loses exactly one cycle
for each win. At most one cycle in five goes to the load, so the combiner is
never starved.

A load never meets a write to its own block's region, because the descriptor
unit holds a copy of a block until that block's load has read the region.
Sums, packets and counters are therefore the same in both revisions, and
only cycles move. The reference model takes the rule as an option of its
arbiter (``load_priority``), off for the base revision.

LLR backpressure
~~~~~~~~~~~~~~~~

``s_llr_tready`` stalls for two reasons, in both revisions: the clear of a
new region, and a copy held for its block's load.

A clear writes one word of every bank a cycle and takes ``R`` cycles in
the base revision (``R`` = 102 words at BG1, Zc = 176, the largest region).
When it starts, the combiner's windows are empty and take the first beats
of the copy (12 beats for BG1 at Zc = 176 and 9 for BG2 at Zc = 192 in the
``backtoback`` run). Then the combiner takes no beat until 2 to 3 cycles
after the clear's last step. The port stalls once the buffer and the slice
hold 16 beats. A stall needs at least 15 beats in the buffer and a win needs
4 free entries, so no win happens during a stall. When a stall starts, at
most ``R`` steps of the clear are left, and each of them takes one cycle.
For any stream, a clear therefore stalls the port for at most ``R + 3``
cycles (105 for the largest region) in either revision.

The longest clear stall comes when the buffer is full as the clear starts.
A back-to-back stream behind a long copy fills it, because the combiner
takes fewer than one beat a cycle. No win is then possible, and both
revisions measure 92 cycles for the BG1 region and 70 for the BG2 region,
close to ``R`` less the window beats.

For a given stream the ECO revision can stall longer than the base, because
each win before the stall delays the clear by one cycle. The cycle model
(``clear_stall`` and ``copy_then_clear``) gives these additions for a
back-to-back stream over regions of 26, 78 and 102 words:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - condition at the start of the clear
     - ECO stall less base stall
   * - 14 or more beats in the buffer
     - 0
   * - fewer beats, count 0 to 3 carried in, either step phase of the load
     - at most 3 with no window beats, at most 6 with 12 window beats
   * - a repeat copy combined with a load running just before, each win
       costing the combiner a beat
     - 12 (the buffer holds 13 beats when the clear starts, against 1)
   * - worst over all occupancies and counts
     - at most 1 above the base's worst, never above ``R + 3``

The third row is harsher than the RTL, whose combiner loses a beat to a win
only when it delays a bank on the combiner's critical cycle. The earlier
statement of this section, that the ECO revision stalls at most 3 cycles
longer than the base, held only for a clear that starts with an empty buffer
and no copy before it, and is withdrawn.

A copy of a tag whose load has not read the whole region waits before
combining (see the interface note), and the port stalls once the buffer is
full. The combiner requests no bank while it waits, so the load is never
refused and reads the region in ``4 R`` cycles once it starts (408 at
``R`` = 102). It starts only after every checkpoint ahead of it has been
decoded and its packet sent, so the length of this stall is set by the
decodes and by ``m_dec_tready``, not by the arbiter, and it has no bound
from the block alone. The ECO revision can only shorten it, because a load
that wins while the combiner works ends earlier.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - revision
     - clear stall, any stream
     - ``backtoback``, BG1 and BG2 clear
     - ``stalls``, longest (held copy)
     - run
   * - base
     - at most ``R + 3``
     - 92 and 70 cycles, no win
     - 2,732 cycles
     - eco-bench-2, base sources
   * - ECO
     - at most ``R + 3``
     - 92 and 70 cycles, no win
     - 2,732 cycles, 4 wins in the run
     - eco-bench-2, patched sources

The ECO bench holds ``backtoback`` to 105 cycles. The fourth-cycle win, the
hold below four free entries and the clearing of the count are covered cycle
by cycle by the arbiter's unit runs (``bank_arbiter_tb``). The sustained
workload gives ``bg2_z192_iteration_cycles`` = 1,494 in both revisions,
since a decode does not meet the combiner.

Metal-only layout
~~~~~~~~~~~~~~~~~

The ECO revision is wired on the spare cells of the base layout (see
Floorplan, Spare cells), so that it differs from the base in the metal
layers alone. Every cell of the base, fill included, keeps its master,
place and orientation, no cell is added, and only the nets that the change
touches are routed again.

The synthesized change is a cone of gates ending at the count's two data
inputs and at the flag's. Its gates are re-expressed with the kinds of the
spare field, and the re-expressed cone must equal the synthesized one on
every combination of its inputs. The count's two flip-flops are spare
SDFHx1 of one grant cluster on one clock leaf. They keep their spare names
and their places in the scan chains, and their data inputs leave their tie
cell, as the flag's does.

The layout of the ECO revision must meet these rules:

- Ports, pins, pin order, outline, clock tree, placement and the base
  layers are those of the base's routed layout.
- The final netlist is proved equal to the synthesized netlist of the
  patched RTL.
- Setup at SS and hold at FF are met, the rule's data inputs included,
  which are timed from the grant loop's start registers.
