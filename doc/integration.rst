Cobourg-LDPC integration notes
==============================

Cobourg-LDPC is delivered as one flat hard block with 24 SRAM macros inside
it. All signal pins lie on the south and west edges, the supply comes in on
M9 straps over the whole block, and the block runs on two asynchronous
clocks. These notes give what chip integration needs to place the block, to
time it and to feed it. They hand off release 1.3, commit 98f6985. The
figures are those of its whole sign-off run signoff-12, and each names the
revision, base or ECO, that it comes from. The layouts of signoff-12 were
built at commit 8d69ad5, whose RTL differs from that of 98f6985 by one
comment. Release 1.1 (commit 62fd4e5, signoff-9) has the same pin order,
modes and supply straps on a larger die, and its stream ports open one
``clk`` cycle earlier after a reset. The project README gives which revision
is signed off and what is open.

Hand-off views
--------------

The views are built from a checkout and none of them is committed. ``make
views`` runs every stage that is stale, from synthesis to the GDS merge and
the ECO stage, and then writes the base revision's views into
``build/flow/views`` and the ECO revision's into ``build/flow/views_eco``,
with the same file names (``BUILD=FOLDER`` moves the whole build).
``make views-base`` and ``make views-eco`` write one revision each. The Liberty models and the abstract come from the routed
database and its SPEF, one layout-tool session a corner
(``flow/views.tcl``), because a session with several corners loaded writes
the slow clock-to-output into every model.

.. code-block:: sh

   make views NUM_CORES=8
   make views BUILD=build/r4 -o build/r4/layout/results/asap7/cobourg_ldpc/base/6_final.gds

The second form writes the views of a routed layout whose final
database, SPEF, netlist and GDS have been copied into that build folder,
and rebuilds nothing before them.

Release 1.3's views of both revisions are those that signoff-12's build
wrote (``make signoff-build NUM_CORES=8``, which runs ``make views-base``
and ``make views-eco``) from a checkout of commit 8d69ad5, ten files in each
folder as listed below. Commit 98f6985 changes one comment of the RTL and no
file of the flow or the constraints. The sizes are those of signoff-12's
base views, and the ECO's differ from them by at most 0.2%.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - file in ``build/flow/views``
     - size
     - contents
   * - ``cobourg_ldpc.gds``
     - 280 MB
     - merged layout, the final GDS of the flow
   * - ``cobourg_ldpc.lef``
     - 52 kB
     - abstract with the signal pins and the supply straps, and M1 to M9
       obstructed over the whole outline
   * - ``cobourg_ldpc_slow.lib``
     - 0.8 MB
     - timing model at SS, 0.63 V, 100 C
   * - ``cobourg_ldpc_typical.lib``
     - 0.8 MB
     - timing model at TT, 0.7 V, 25 C
   * - ``cobourg_ldpc_fast.lib``
     - 0.8 MB
     - timing model at FF, 0.77 V, 0 C
   * - ``cobourg_ldpc.v``
     - 24 MB
     - routed netlist, with scan chains, tree and repair buffers and the
       spare cells
   * - ``cobourg_ldpc.spef``
     - 324 MB
     - parasitics of the routed netlist
   * - ``cobourg_ldpc_func.sdc``
     - 3.0 MB
     - functional constraints as read with the clock tree built, every
       object listed by name
   * - ``cobourg_ldpc_shift.sdc``
     - 3.0 MB
     - scan-shift constraints as read with the clock tree built, every
       object listed by name
   * - ``cobourg_ldpc_views.sdc``
     - 5 kB
     - the functional constraints without ``set_driving_cell``, from which
       the three models are written

The models hold the functional mode only. They are written without the
input driving cell, which the timer would otherwise count into every arc,
so the parent's own drivers time the input pins. They leave out the
exceptions with an end list: the reset bounds to the registers and to the
four handshake outputs, and the bounds between the two clocks. The writer
warns of this, and the models can only be tighter for it. The shift mode has
no model, and its constraints are given for a flat run.

Signoff-12's build wrote the views in under a minute for each revision at
eight threads. Each model has the 327 signal pins, at 0.63 V and 100 C,
0.70 V and 25 C, and 0.77 V and 0 C. The abstract is 425.074 x 267.171 um
with 329 pins, the supply included, and is the same file in both folders.
Nothing read these views afterwards, and a parent built on them has not
been timed.

Outline and pins
----------------

The die is 425.074 x 267.171 um (113,567 um2) with its origin at the
south-west corner, the same in both revisions (the routed DEFs of
signoff-12's base and ECO). The core lies 2 um inside it. The core is sized
from the synthesized area at 46% utilization, so the mended RTL of release
1.3 gives a die 0.498 um narrower and 0.312 um lower than release 1.1's
(425.572 x 267.483 um). Signals are routed on M2 to M7, and M8 and M9
carry the supply mesh alone.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 12 10 30

   * - edge
     - layer
     - span (um)
     - pitch
     - ports
     - order
   * - south
     - M5
     - x = 59.196 to 365.916
     - 1.44 to 1.488 um
     - 208
     - west to east
   * - west
     - M4
     - y = 256.860 down to 178.332
     - 0.624 to 0.672 um
     - 119
     - north to south

Each pin is 0.024 x 0.084 um on the die edge. The spans and pitches follow
from the die size, because the pins are spread between the row-state macro
stacks, so a later layout can move a pin by a fraction of a micron. The order
does not change.

The order is given by ``flow/pin_order.txt`` and has been held since the
RTL freeze (commit d36c6ab). ``git diff d36c6ab -- flow/pin_order.txt``
gives no difference at commit 98f6985, and the routed DEFs of signoff-12's
base and ECO place all 327 signal ports in this order. Buses run from
bit 0 up. On the LLR bus that is the demodulator's bit order, with LLR 0 in
``s_llr_tdata[5:0]`` at the west end.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - ports in order
   * - south
     - ``s_llr_tdata[0:47]``, ``s_llr_tvalid``, ``s_llr_tready``,
       ``s_llr_tlast``, ``desc_data[0:63]``, ``desc_valid``, ``desc_ready``,
       ``m_dec_tdata[0:63]``, ``m_dec_tkeep[0:7]``, ``m_dec_tuser[0:15]``,
       ``m_dec_tlast``, ``m_dec_tvalid``, ``m_dec_tready``
   * - west
     - ``paddr[0:11]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[0:31]``,
       ``prdata[0:31]``, ``pready``, ``pslverr``, ``pclk``, ``presetn``,
       ``clk``, ``scan_en``, ``test_mode``, ``scan_in[0:15]``,
       ``scan_out[0:15]``, ``rst_n``

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - functional
     - scan shift
     - clocks
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - everything but the APB registers, and scan chains 0 to 14
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - the APB registers and scan chain 15

The two clocks are asynchronous in both modes. Every crossing between them
lies inside the block, so the parent needs no relation between them. The
constraints take 30 ps of setup and 8 ps of hold uncertainty on both.

At SS the ``clk`` tree reaches the registers with a mean late latency of
383.2 ps and at most 434.8 ps, and the earliest early arrival over every
scene is 190.7 ps (the flow's final report of signoff-12's base,
``6_timing_by_scene.txt``). The ECO stage's report gives the same figures,
since the ECO moves no cell and adds no buffer. The sign-off command reads
360.8 ps of latency and 60.6 ps of skew in both revisions of signoff-12.
The port budgets below count from the mean arrival at the
registers, so the parent should clock its own port registers near that
mean. The Liberty models carry the block's insertion delay in their arcs.

Resets
------

Both resets are active low. They may be asserted and released at any time,
and each is released inside the block by a two-flop synchronizer of its own
domain. The stream ports open one ``clk`` cycle after the core logic, at the
third rising edge of ``clk`` after ``rst_n`` rises, or the fourth if the
first flop resolves the release late. Either reset may be used alone. The
minimum lengths are those of the interface note (Cobourg-LDPC interface,
Resets):

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 40 ``clk`` cycles with ``clk`` running
     - long enough for the APB side to see it through its synchronizer at a
       10 ns ``pclk``
   * - ``presetn``
     - 4 ``pclk`` cycles with ``pclk`` running
     - the core domain runs on
   * - both
     - the longer of the two
     -

Inside the block each reset is bounded to one core period (943 ps) from its
pin to every register and has no hold check.

``s_llr_tready``, ``desc_ready`` and ``m_dec_tvalid`` are gated by the
``rst_n`` pin itself, and ``pready`` by ``presetn``, so that they are 0 from
the asserting edge on. These are combinational arcs from a reset pin to an
output. In functional operation the three arcs from ``rst_n`` are bounded to
one core period, which after the output delay leaves each the budget of a
clocked output of the same port (473 ps). The arc to ``pready`` has no
bound, since its output delay (4,500 ps) is longer than the longest bound
that the specification allows (one core period), and neither has any arc in
shift, where the output delay is 3,000 ps and both resets are held
inactive. The path report (``make path-report``) lists every arc at SS,
but it has not been run on signoff-12's layouts, so the delays of release
1.3's arcs are not reported. The sign-off timing of signoff-12 gives the
worst path to each output, and for each of the three outputs that path
starts at a register, so every ``rst_n`` arc has at least its slack:
+109.5 ps to ``s_llr_tready``, +119.9 ps to ``desc_ready`` and +94.2 ps to
``m_dec_tvalid`` (base, functional, SS, the ECO's within 0.5 ps of them).
The arcs were last reported on release 1.1's layout (route-14, the layout
of signoff-9):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - arc at SS, release 1.1
     - delay (ps)
     - bound after the output delay (ps)
     - slack (ps)
   * - ``rst_n`` to ``s_llr_tready``, functional
     - 252.4
     - 473
     - +190.6
   * - ``rst_n`` to ``desc_ready``, functional
     - 348.3
     - 473
     - +94.7
   * - ``rst_n`` to ``m_dec_tvalid``, functional
     - 291.7
     - 473
     - +151.3
   * - ``presetn`` to ``pready``, functional
     - 133.2
     - none
     -
   * - the same four arcs in shift
     - 314.8, 348.3, 294.3 and 214.3
     - none
     -

The Liberty models carry these arcs from ``rst_n`` and ``presetn``. The
parent should still treat the reset pins as asynchronous, give the arcs no
hold check, and time the ``pready`` arc against its own APB budget.

``test_mode`` and ``scan_en`` must be tied to 0 in functional operation. The
functional constraints hold them at 0 by case analysis.

Port budgets
------------

The budgets are the input and output delays of the constraints, in ps,
counted from the mean ``clk`` or ``pclk`` arrival at the block's registers,
as the sign-off timing of signoff-12 read them in both revisions and both
modes.
An input delay is the time that the parent takes from its clock edge to the
block's pin. An output delay is the time that the parent needs from the
block's pin to its capture register, setup included. Every minimum delay is
0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - ``s_llr_*``, ``desc_*``, ``m_dec_*``
     - ``clk``
     - 380
     - 470
     - functional
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 100
     - 100
     - functional
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - ``pclk``
     - 4,500
     - 4,500
     - functional
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 100
     - 100
     - functional
   * - every clocked port
     - its own clock
     - 3,000
     - 3,000
     - scan shift

On a stream port the block therefore keeps 943 - 380 = 563 ps for an input
and 943 - 470 = 473 ps for an output, less the 30 ps of uncertainty. The scan
ports carry no functional traffic, and their 100 ps are a nominal budget
that keeps the chain ends timed in the functional mode.

Every input is timed behind a ``BUFx4_ASAP7_75t_R`` and every output into
10 fF. Each port that switches has a buffer of its own inside the block,
which the sign-off command's electrical check found in both revisions of
signoff-12. The flow puts back, after its last timing repair, any port
buffer that the repair took away.

Supply
------

``VDD`` and ``VSS`` are pins on M9, the top of the block's mesh. Each is 17
vertical straps 1.6 um wide at a 25 um pitch, running the full core height
from y = 2.151 to 265.149 um. The ``VDD`` straps are centred at x = 9.252 +
25 n um and the ``VSS`` straps 3.2 um west of them, at x = 6.052 + 25 n um, for
n from 0 to 16 (signoff-12's abstract, the same as release 1.1's). The
parent connects to the straps from above.

The power on the workload is 182.3 mW, 136.1 mW of it in the macros and
46.2 mW in the standard cells, in both revisions of signoff-12. It is an
estimate, since each SRAM is counted at the assumed 3 mW (256x128) or 2 mW
(256x64).

IR drop
~~~~~~~

The drops of the block and of the parent's grid add, and together they must
stay within 2% of the supply on each rail. The block's figure is its own
static drop with every point of its M9 straps held at the supply. The parent
keeps the rest, from its bumps to the straps.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - rail
     - limit
     - block drop, signoff-12
     - left to the parent
   * - ``VDD``
     - 2% (14.0 mV)
     - 1.54% (10.8 mV)
     - 0.46% (3.2 mV)
   * - ``VSS``
     - 2% (14.0 mV)
     - 1.71% (12.0 mV)
     - 0.29% (2.0 mV)

The IR check of signoff-12 gives the worst drop of each rail at the typical
supply of 0.7 V, with the SRAM power assumed as above. Both rails have it at
APP macro 5 (``g_bank[5].u_app_ram``, near x = 252.6 um, y = 152.2 um), and
the base and ECO revisions give the same drops. Release 1.1 gave 1.67% and
1.69%. A share of 0.29% on ``VSS`` leaves the parent's grid very little, so
it must reach the straps along their length rather than at a few points.

Scan
----

Scan is full. Every register but those of the synchronizers and the stream
ports' reset flops is a scan register, stitched into 16 chains and ordered by
clock leaf once the clock tree is built. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on ``clk`` and chain 15, the APB
registers, is on ``pclk``, and no chain crosses between the clocks.

To shift, ``test_mode`` and ``scan_en`` are held at 1, both resets are held
inactive, and both clocks run at 100 MHz. Every clock gate is then open, and
the reset synchronizers and the stream ports' reset flops are bypassed. The
chain lengths and the inverting chains follow from each layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - chains
     - clock
     - signoff-12, base and ECO
   * - 0 to 14
     - ``clk``
     - 2,565 or 2,566 registers each (2,566 in chains 0 and 5 to 11)
   * - 15
     - ``pclk``
     - 43 registers
   * - inverting
     -
     - chains 1 to 4 and 12 to 15 give their input inverted at
       ``scan_out``

The flow writes each chain's clock, length and first and last register to
``build/flow/layout/reports/asap7/cobourg_ldpc/base/scan_chains.txt``. ``make
scan-shift`` shifts a pseudo-random sequence through every chain of the
routed netlist and finds the inversion of each (Cobourg-LDPC verification,
Netlist simulations). The chains include the spare flip-flops, and the ECO
revision rewires two of them without changing any chain, so both revisions
have the same chains. On both revisions of signoff-12 all 16 chains passed.
Capture has not been simulated, and no test patterns have been generated.
In the RTL ``scan_out`` is tied to 0, so an RTL simulation of the parent
sees 0 there.

Estimates from the SRAM views
-----------------------------

The kit gives the two SRAM macros a LEF, one typical Liberty view (0.7 V,
25 C) and a simulation model, but no layout. This makes several figures
estimates:

- Every slack on a path into or out of a macro. The typical view is used at
  every corner, with twice the cells' derate (10% early and late). The slow
  and fast models of the block rest on it wherever such a path is timed.
- The power and the IR drop above, which take the assumed macro power.
- The GDS, in which the two macro cells hold no shapes, and which the
  DRC and LVS of signoff-12 take as black boxes by their LEF pins. The
  memory layout has to be merged in at chip level, and the block's DRC and
  LVS cover everything else.
- The DRC of the standard-cell layout: the sign-off command runs the deck
  on a sample of the die's 10 um windows, 233 of 1,161 in each revision of
  signoff-12, with 0 violations in the judged rules there. The rest of the
  die was not checked by the deck. On release 1.0's layout, five draws
  covered 657 of the 1,161 windows (56.6%), all with 0 judged violations.

Whether any port arc of the models passes through a macro was not
checked.

Base and ECO revisions
----------------------

Two revisions are delivered (Cobourg-LDPC specification, ECO revision).
Their ports, pin order, registers, packets and counters are the same, and
every packet carries the same data. Only the cycles differ. In the ECO
revision a checkpoint's load may take a combining bank from the combiner
after three refused cycles, so a decode can start a few cycles earlier and
the LLR stream can stall longer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ECO
   * - longest ``s_llr_tready`` stall, derived
     - ``R - 16 + p`` = 92 cycles
     - ``R - 16 + p + 3`` = 95 cycles
   * - longest stall, measured in ``backtoback`` (signoff-12)
     - 92 cycles
     - 92 cycles
   * - LLR acceptance, back-to-back beats (signoff-12)
     - 0.980 beats a cycle
     - 0.980 beats a cycle
   * - cycles an iteration, BG2 at Zc = 192, 42 rows (signoff-12)
     - 1,494
     - 1,494

``R`` is the largest region, 102 words at BG1 with Zc = 176, and ``p`` is the
6 cycles of pipeline ahead of the clear. The ECO revision never adds stall
cycles while the input buffer has fewer than four free entries
(``STATUS`` bits 12:8), because the load then waits (Cobourg-LDPC interface,
ECO revision). A demodulator that can wait 95 cycles can take either
revision. Otherwise the base revision is used.

The ECO revision is the base layout changed on the metal layers alone
(``make eco-metal``). It takes 15 spare cells at the spine and wires them:
two spare flip-flops as the refusal count and 13 spare gates, 12 of logic
and a ``BUFx4`` for a long net. Signoff-12's ECO check found 0 cells
added, moved, resized or removed and 47 nets rerouted against the base. The
ports, the outline, the supply straps and the clock insertion are the
base's, so one floorplan serves both.

Spare cells
-----------

From release 1.3 on, the base layout carries 854 spare cells in 25 clusters
for a change on the metal layers alone (Cobourg-LDPC specification, Spare
cells). Each cell is named ``spare_<region>_<cluster>_<n>``. Its inputs are
tied low through the cluster's tie cells and its output is open, and each
cluster's two scan flip-flops sit on one clock leaf and in a scan chain. A
change frees the inputs it needs, wires them and routes only those nets, as
``make eco-metal`` does for the ECO revision.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - kind
     - where (layout spares-2)
   * - ``grant``
     - 4
     - 42 gates (SLVT, two RVT hold buffers) and 2 flip-flops each
     - one beside the load-priority flag, three at the load grants in the
       spine
   * - ``combiner``
     - 5
     - 21 gates (LVT) and 2 flip-flops each
     - north-west of the bank array, and at its west, south and east edges
   * - ``sequencer``
     - 4
     - as above
     - lane band, west and east
   * - ``decoder``
     - 3
     - as above
     - south lane band
   * - ``descriptor``, ``output``
     - 2 each
     - as above
     - west of the bank array; lane band
   * - ``load``, ``llr``, ``apb``, ``control``, ``stop``
     - 1 each
     - as above, the APB cluster's flip-flops on ``pclk``
     - north-west corner, west edge and below the APP row

Of the 854 cells, 659 are gates and flip-flops and 195 are the clusters'
tie cells (signoff-12's base). The ECO revision takes 15 spares of three
grant clusters (signoff-12's build): both flip-flops and 9 gates of
``spare_grant_2``, 3 gates of ``spare_grant_3`` and one of
``spare_grant_1``. The other 644 gates and flip-flops remain for later
changes, among them 155 gates and 6 flip-flops of the grant clusters.

1.15 GHz speed grade
--------------------

The base revision of release 1.2 also comes as a 1.15 GHz grade: ``clk``
at 869 ps at SS 0.63 V 100 C, with that revision's RTL, outline and macro
placement, and the same pin order, supply straps, modes, uncertainty,
derates and port budgets (380 ps in, 470 ps out, APB and scan as above).
``make fast`` builds it in ``build/fast`` and writes its views into
``build/fast/flow/views``, the same ten files as above, with the period set
in its views SDC. ``make fast-footprint`` compares its outline, rows,
macros, pins and supply grid with the base's routed DEF. Its ECO revision
is not offered.

The grade has not been laid out from the mended RTL of release 1.3. Its
record stays release 1.2 (commit bb36dac), with the die of 425.572 x
267.483 um, while both 1.06 GHz revisions of release 1.3 are 425.074 x
267.171 um. A parent that takes release 1.2's grade must plan for its
outline and pin spans, with the same pin order. At the main line the flow
settings give the grade release 1.3's outline, so a grade laid out from the
main line would share the 1.06 GHz revisions' footprint again; none has
been laid out yet.

The grade's record is the whole sign-off run signoff-11 of release 1.2
(commit bb36dac). It passes every check of the sign-off command but the
mutation bar, which it shares with release 1.2's base revision (25 of 30
mutants, the same survivors), so it was handed off on the same terms as
that base. At
sign-off it meets setup by +43.0 ps at SS in the functional mode and
+128.8 ps in shift, with no endpoint below zero, and hold by +3.8 ps at FF
in both. The clock reaches the registers 370.5 ps after ``clk`` at SS, with
66.5 ps of skew, and the port registers lie within 31.5 ps of the mean
arrival (at most 43.45 ps). The parent should budget the grade's ports
from its own views, whose clock-to-output and setup arcs differ from the
1.06 GHz views by the grade's insertion delay and sizing.

On the workload at 869 ps the grade draws 198.4 mW, 50.9 mW in the standard
cells and 147.5 mW in the macros at their scaled 3.26 and 2.17 mW, for the
same energy as the 1.06 GHz base (11.53 uJ) in 8% less time. The block's
static drop is 1.67% on VDD and 1.89% on VSS, which leaves the parent
0.11% on ``VSS``. A BG2 iteration at Zc = 192 takes 1,494 cycles, 1.30 us
at 869 ps against 1.41 us at 943 ps.

The views of the grade are written by ``make fast`` from the signed-off
layout (one corner a session, from the constraints without a driving
cell), into ``build/fast/flow/views``. The grade has no ECO revision.

RTL changes since the first pass
--------------------------------

The RTL first passed the bench at the tag ``rtl-first-pass`` (commit
8b85ca2) and was frozen at ``rtl-freeze`` (commit d36c6ab). Every later
change of ``rtl/`` was matched against the RTL before it by the port trace
of the full workload (Cobourg-LDPC verification, Trace match of each RTL
change), and the RTL of release 1.2 once against the first. The trace of
8d69ad5 cannot match, because its stream ports open one cycle later after a
reset:

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - commit
     - change
     - compared with
     - result
   * - 04b302b
     - output gather buffer written by static slot index; load unit
       addresses reset
     - 8b85ca2
     - 66,822 cycles equal
   * - 2a3eb02
     - decoder FIFO head select and table entry a cycle ahead; synchronous
       reset distribution with the handshake outputs gated by the raw reset
     - 04b302b
     - 66,822 cycles equal
   * - d36c6ab
     - one reset synchronizer copy for each stream interface (RTL freeze)
     - 2a3eb02
     - 66,822 cycles equal
   * - 687ae73
     - test bypass of the reset synchronizer as one cell
     - d36c6ab
     - 66,822 cycles equal
   * - 4fe0b7d
     - combiner arrays as packed vectors
     - 687ae73
     - 66,822 cycles equal
   * - edbaa2c
     - bank arbiter with the load-priority flip-flop (next state 0)
     - 4fe0b7d
     - 66,822 cycles equal
   * - edbaa2c
     - the RTL of release 1.2
     - 8b85ca2
     - 66,822 cycles equal
   * - 4c70820
     - region check and largest free range only from a scan that no release
       tore
     - 81871e8 (the RTL of edbaa2c)
     - 66,822 cycles equal
   * - 8d69ad5
     - one reset synchronizer for each domain, stream ports' reset flops one
       cycle behind the core's
     - 81871e8
     - differs from cycle 66 on, where ``desc_ready`` rises a cycle later.
       The workload passes.
