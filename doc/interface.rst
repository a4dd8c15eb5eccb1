Cobourg-LDPC interface
======================

Cobourg-LDPC takes the rate-matched LLRs of the repeated copies of a PDSCH
transport block, adds each copy into a combining region, and at the copies
marked as checkpoints decodes the sums with a layered offset min-sum LDPC
decoder. This note gives what is seen at the ports and registers, fully
enough to verify the block from it. The arithmetic and the memory layouts are
in the specification (Cobourg-LDPC specification).

Every transport block handled here is one code block. Its parameters are
given as in TS 38.212 section 5.2.2 and 5.4.2: base graph, lifting size
``Zc``, ``K'`` (information bits with the transport-block CRC), ``K`` (22 Zc
on BG1, 10 Zc on BG2), ``N`` (66 Zc or 50 Zc) and ``Ncb = N``.

Ports
-----

All ports but APB are synchronous to ``clk``. APB is synchronous to
``pclk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz. The core does not need it, so it may be stopped
       between APB accesses.
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_llr_tdata[47:0]``
     - in
     - clk
     - eight 6-bit LLRs, LLR n in bits 6n+5:6n, first LLR in bits 5:0
   * - ``s_llr_tvalid``
     - in
     - clk
     - AXI4-Stream valid
   * - ``s_llr_tready``
     - out
     - clk
     - AXI4-Stream ready
   * - ``s_llr_tlast``
     - in
     - clk
     - last beat of a copy
   * - ``desc_data[63:0]``
     - in
     - clk
     - descriptor
   * - ``desc_valid``
     - in
     - clk
     - descriptor valid
   * - ``desc_ready``
     - out
     - clk
     - descriptor ready
   * - ``m_dec_tdata[63:0]``
     - out
     - clk
     - decoded bits or soft values
   * - ``m_dec_tkeep[7:0]``
     - out
     - clk
     - byte enables
   * - ``m_dec_tuser[15:0]``
     - out
     - clk
     - status, valid on the last beat, 0 on other beats
   * - ``m_dec_tlast``
     - out
     - clk
     - last beat of a packet
   * - ``m_dec_tvalid``
     - out
     - clk
     - AXI4-Stream valid
   * - ``m_dec_tready``
     - in
     - clk
     - AXI4-Stream ready
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB3 requester side
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB3 completer side
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in[15:0]``
     - in
     - clk, pclk
     - scan chain inputs (chain 15 on ``pclk``)
   * - ``scan_out[15:0]``
     - out
     - clk, pclk
     - scan chain outputs, 0 in the RTL

Every transfer follows AXI4-Stream or valid/ready rules: a transfer happens
at a rising edge of ``clk`` with valid and ready both 1, and a source that
raises valid keeps it and its data until the transfer.

LLR convention
--------------

An LLR is a 6-bit two's complement number from -32 to +31. A positive LLR
favours bit 0. The stream carries the copy's rate-matched sequence after
bit de-interleaving, in order: LLR ``n`` of a copy belongs to
circular-buffer position ``p(n)``, the ``n``-th position counted from
``k0`` of the copy's redundancy version, wrapping at ``Ncb`` and skipping the
filler positions ``K' - 2Zc`` to ``K - 2Zc - 1``. ``k0`` follows TS 38.212
Table 5.4.2.1-2 with ``Ncb = N``.

Descriptor
----------

Each descriptor announces one copy on the LLR stream. Descriptors and copies
are taken in the same order, and copy ``i`` is the ``i``-th sequence of beats
ended by ``s_llr_tlast``. A copy's beats may come before its descriptor. They
wait in the 16-beat input buffer, and ``s_llr_tready`` falls once it is full,
so a descriptor must not wait for its copy's beats.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - meaning
   * - 0
     - ``bg``
     - base graph: 0 BG1, 1 BG2
   * - 8:1
     - ``zc``
     - lifting size, an NR lifting size, at most 176 on BG1 and 192 on BG2
   * - 10:9
     - ``rv``
     - redundancy version of this copy
   * - 27:11
     - ``e``
     - number of LLRs of this copy to combine, 1 or more
   * - 39:28
     - ``kp``
     - ``K'``
   * - 43:40
     - ``tag``
     - transport-block tag, names the combining region
   * - 44
     - ``first``
     - first copy of a new transport block
   * - 45
     - ``last``
     - last copy of the transport block
   * - 46
     - ``decode``
     - checkpoint: decode after this copy is combined
   * - 51:47
     - ``max_iter``
     - iteration limit, 1 to 31; 0 asks for a soft dump instead of a decode
   * - 53:52
     - ``qshift``
     - quantization step of the check messages, 2^qshift
   * - 55:54
     - ``beta``
     - min-sum offset, in steps
   * - 56
     - ``crc24``
     - 1 for CRC24A (L = 24), 0 for CRC16 (L = 16)
   * - 62:57
     - ``rows``
     - number of layers decoded, 4 to 46 on BG1 and 4 to 42 on BG2
   * - 63
     - reserved
     - must be 0

``bg``, ``zc`` and ``kp`` describe the transport block and are taken from
its first copy, and later copies must repeat them. ``max_iter``, ``qshift``,
``beta``, ``crc24`` and ``rows`` are used only from a copy with ``decode``
set, for that checkpoint's decode.

A descriptor is checked when it is taken. It is refused, with the error code
in the table, when:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - code
     - condition
   * - 1
     - a field is out of range: ``zc`` is no NR lifting size or too large for
       ``bg``; ``e`` is 0; ``kp`` is not above ``2 Zc``, is above ``K``, or
       ``kp - L`` is not a positive multiple of 8; ``rows`` is out of range;
       bit 63 is set. ``L`` follows the descriptor's own ``crc24``.
       ``max_iter`` and ``rows`` are checked only when ``decode`` is set,
       a soft dump included.
   * - 2
     - ``first`` is set and the region does not fit in the free combining
       words
   * - 3
     - ``first`` is set and the tag is in use
   * - 4
     - ``first`` is clear and the tag is not in use, or ``bg``, ``zc`` or
       ``kp`` differ from the first copy's

Codes are checked in the order 1, 3, 2, 4; the first that applies is
reported. A refused descriptor changes no combining region. Its copy is still
taken from the LLR stream, through ``s_llr_tlast``, and dropped, and a
status packet reports the refusal in its place in the output order.

Copies and combining
--------------------

A transport block's region holds ``ceil(Nc W / 2)`` words in each of the
eight combining banks, where ``Nc`` is 68 (BG1) or 52 (BG2) and ``W`` is
given in the specification (Combining layout). A first copy allocates the
lowest free range of words that fits, clears it to 0, and then adds its
LLRs. Every copy adds LLR ``n`` to the sum at position ``p(n)`` for ``n`` from
0 to ``e - 1``, with saturation at -127 and +127. LLRs of a copy beyond
``e``, up to its ``s_llr_tlast``, are dropped. If ``s_llr_tlast`` comes
before ``e`` LLRs, the copy ends there, and every LLR of its beats counts,
the unused lanes of its last beat included. A copy with ``e`` above
``Ncb - (K - K')`` wraps, and its later LLRs add to positions already
combined by the same copy.

A tag is in use from its first copy until both its last copy has been
combined and no decode of it is waiting or running. Its region is then
free.

Checkpoints and output order
----------------------------

A copy with ``decode`` set is a checkpoint. After its last LLR has been
added, the block's sums are loaded into the decoder, which runs at most
``max_iter`` iterations of ``rows`` layers and stops at the first layer at
which the syndrome of all ``rows`` layers is zero (see the specification,
Stopping rule). On success the CRC is checked. The sums in the combining
region are not changed by a decode.

Checkpoints are served in descriptor order, one at a time, and every
checkpoint and every refused descriptor gives exactly one output packet, in
descriptor order, except a checkpoint whose tag already had a decode that
passed. Such a tag takes its later copies from the stream and drops them,
gives no further packets, and is freed by its last copy. These copies are
still checked, and count in ``ACCEPTED`` unless refused.

A copy of a tag whose load has not started, or is still running, waits
before combining until the load has read the whole region. The LLR stream is
held meanwhile. Copies of other tags are not held by a load.

Output packets
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - packet
     - beats
   * - decode
     - ``(kp - L) / 8`` bytes of hard decisions, 8 bytes a beat; bit ``i``
       of the block (TS 38.212 ``c_i``) is bit ``i mod 64`` of beat
       ``i div 64``; ``m_dec_tkeep`` marks the valid bytes of the last beat
       and is all ones on the others. Unmarked bytes are 0. A hard decision is 1 where the
       a posteriori value is negative.
   * - soft dump (``max_iter`` = 0)
     - the loaded a posteriori memory of the block, one 64-bit word a beat,
       for word ``w`` from 0 to ``Nc W - 1`` and within it bank 0 to 7
       (``8 Nc W`` beats), with ``m_dec_tkeep`` all ones
   * - refusal
     - one beat, ``m_dec_tdata`` = 0 and ``m_dec_tkeep`` = 0

The status on ``m_dec_tuser`` of the last beat:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 3:0
     - tag
   * - 6:4
     - kind: 0 decoded and CRC correct, 1 no zero syndrome within
       ``max_iter`` iterations, 2 zero syndrome but CRC wrong, 3 soft dump,
       4 refused
   * - 11:7
     - iterations: the iteration in which the decoder stopped (1 to
       ``max_iter``), ``max_iter`` for kind 1, 0 for a soft dump or a refusal
   * - 15:12
     - error code of a refusal, else 0

APB registers
-------------

APB3 with wait states. Addresses are byte addresses, registers are 32 bits,
and ``paddr[1:0]`` is ignored. Registers other than ``ID`` are in the core
clock domain and are reached through a synchronized handshake, which adds
wait states (at most 8 ``pclk`` cycles while ``clk`` runs).

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C445043
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``pause``: while 1, ``desc_ready`` is 0. Reset 0. Bits 31:1
       read 0 and ignore writes.
   * - 0x008
     - ``STATUS``
     - RO
     - busy bits, free buffer entries and the largest free range (below)
   * - 0x00C
     - ``ACCEPTED``
     - RO
     - descriptors taken and not refused, modulo 2^32
   * - 0x010
     - ``REFUSED``
     - RO
     - descriptors refused
   * - 0x014
     - ``PASSED``
     - RO
     - decode packets of kind 0
   * - 0x018
     - ``FAILED``
     - RO
     - decode packets of kind 1 or 2
   * - 0x01C
     - ``LAST_ERROR``
     - RO
     - bits 3:0 tag and bits 7:4 code of the last refusal, 0 after
       ``rst_n`` until the first refusal

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 90

   * - bits
     - content
   * - 0
     - combiner busy, while a descriptor is checked or a copy is queued or
       combined
   * - 1
     - decoder busy, while a load or a decode runs
   * - 2
     - output busy, from the start of a packet until its last beat is taken
   * - 12:8
     - free entries of the LLR input buffer
   * - 23:16
     - the largest free range of combining words, 255 when it is 255 or more

The other bits read 0. A job passes from one busy bit to the next with up to
3 cycles in which none is set. Bits 23:16 show a region's allocation at most
60 ``clk`` cycles after its descriptor is taken, and a release at most 40
cycles after the region is freed. Each further release in that time can add
20 cycles. A read begun after these times returns the new value.

A write to a read-only register or an access to any other address completes
with ``pslverr`` = 1, changes nothing and reads 0. A counter read while it
counts gives its value before or after the count; the order is free. A write
to ``CTRL`` takes effect within 8 ``pclk`` cycles after its completion, and a
descriptor already taken is not affected.

ECO revision
------------

The ECO revision has the same ports, registers, packets and counters as the
base revision, and every packet carries the same data. Only cycles differ.
A checkpoint's load may take a combining bank from the combiner after three
refused cycles, so a copy can be combined a few cycles later and a decode
can start earlier. The load never takes a bank while the input buffer has
fewer than four free entries (``STATUS`` bits 12:8).

``s_llr_tready`` stalls in both revisions while a new region is cleared and
while a copy waits for its block's load. A clear stalls it for at most
``R + 3`` cycles in either revision, where ``R`` is the region's words in a
bank (105 cycles for the largest region, 102 words). For one given stream
the ECO revision can stall up to about 12 cycles longer than the base within
that bound, but only when the buffer has at least four free entries at some
point before the stall. A copy held for its block's load stalls the port
until the load has read the region, which waits for every earlier
checkpoint's decode and packet, so that stall depends on the decodes and on
``m_dec_tready`` in both revisions. The rule and its derivation are in the
specification (ECO revision).

Resets
------

``rst_n`` and ``presetn`` may be asserted and released at any time, and each
is released inside the block by a two-flop synchronizer of its own domain.
The stream ports open one ``clk`` cycle after the core logic, at the third
rising edge of ``clk`` after ``rst_n`` rises, or the fourth if the first flop
resolves the release late. Each reset may be used alone.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 40 ``clk`` cycles with ``clk`` running
     - Clears every job, region, tag, counter, ``CTRL``, ``LAST_ERROR`` and
       the output stream. From the asserting edge on, ``s_llr_tready``,
       ``desc_ready`` and ``m_dec_tvalid`` are 0, so no transfer happens.
       The cycle after the ports open may carry a transfer. A packet cut by
       the reset is not completed. An APB access to a core register during
       or across the reset completes, with ``pslverr`` = 1 and ``prdata`` =
       0, or with the value from before or after the reset; the choice is
       free. An access begun within 3 ``pclk`` cycles after the release may
       also complete with ``pslverr`` = 1 and ``prdata`` = 0, because the
       APB side sees the release through two ``pclk`` flops.
   * - ``presetn``
     - 4 ``pclk`` cycles with ``pclk`` running
     - Clears the APB side. ``pready`` is 0 from the asserting edge on, and
       an access cut by it is lost. A ``CTRL`` write whose handshake was
       already under way may take effect or not. The core domain runs on.
   * - both
     - the longer of the two
     - as each alone

``rst_n`` spans 40 ``clk`` cycles so that the APB side, on a ``pclk`` of
10 ns, sees the core reset through its two-flop synchronizer before it ends.
The block's combining regions and APP contents are not cleared by a reset;
every region is cleared again when it is allocated.
