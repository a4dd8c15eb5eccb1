Cobourg-LDPC combining rate
===========================

The combiner adds every LLR of a copy into its combining word, with the
layout of the specification (Cobourg-LDPC specification, Combining layout).
The rate at which it takes LLRs from the input buffer sets the backpressure
on ``s_llr_tready``. That rate is derived from the combiner's structure and
compared with the figures of the unit testbench.

Datapath
--------

- Each cycle the combiner takes one segment of the head beat: the longest
  run of its LLRs that stays in one column and ends before the filler start.
  The filler end and ``Ncb`` fall on column boundaries, so they need no
  check of their own.
- A segment is written into a window buffer. A window holds the ``8k``
  positions of a column that make group ``i div 8`` of every class, which is
  the k-beat window of the plan. There are three window buffers.
- The oldest full window hands its class groups to two buses, bus 0 for
  groups that fill half 0 of their combining word and bus 1 for half 1. Two
  groups that make one word travel together, so a bank takes at most one
  address a cycle.
- Each bank queues one combining word and one more half word. It reads the
  word, adds the LLRs with saturation in the cycle the data arrives, and
  writes the word back, which takes three port cycles. A group joins a
  queued word only before that word is read, so no read overtakes a pending
  write to the same word.

Sustained rate
--------------

Three limits apply, in LLRs a cycle.

Segments. The combiner takes one segment a cycle, so a beat costs one cycle
unless a column boundary falls inside it. Copies start at ``k0``, a multiple
of ``Zc``, so over many columns a fraction ``1 - gcd(Zc, 8) / 8`` of the
column boundaries falls inside a beat and costs one more cycle:

.. math::

   r_{seg} = \frac{8 Z_c}{Z_c + 8 - \gcd(Z_c, 8)}

This is 8 for every lifting size that is a multiple of 8, which covers all
sizes with ``k`` above 1.

Drain. The two buses move two groups a cycle. A full window spans ``k``
beats and holds ``k`` groups, and the number of cycles it needs is the larger
count of groups in one half:

.. list-table::
   :header-rows: 1

   * - k
     - drain cycles a window
     - beats a window
   * - 1
     - 1
     - 1
   * - 2
     - 1
     - 2
   * - 3
     - 2
     - 3
   * - 4
     - 2 or 3 (16 for the 22 beats of a column at Zc = 176, 12 for 20 beats
       at Zc = 160)
     - 4

The drain never limits the rate. The last window of a column at Zc = 176 is
two beats long and needs three drain cycles, which the third window buffer
absorbs. With two buffers Zc = 176 fell to 7.65 LLRs a cycle.

Banks. A bank finishes one combining word every three cycles, and a word
holds two groups. While ``G`` is 2 or more the groups of a column spread over
several banks and no bank is busy for more than a third of the time. At
``G = 1`` (Zc up to 8) every group is in bank 0 and a word holds the LLRs of
two columns:

.. math::

   r_{bank} = \frac{2 Z_c}{3} \quad (G = 1)

The sustained rate is the smallest of 8, ``r_seg`` and, at ``G = 1``,
``r_bank``.

Measured rates
--------------

The unit testbench sends copies of twice the circular buffer (sixteen times
below Zc = 16) on back-to-back beats, with ``K'`` at three quarters of ``K``,
and compares every combining word with a model after each copy. The rate is
taken from the first to the last beat of a copy without a clear.

.. list-table::
   :header-rows: 1

   * - graph
     - k
     - lifting sizes
     - derived
     - measured
   * - BG1
     - 1
     - 2 to 64
     - 1.33 (Zc = 2) to 8
     - 1.34 to 8.00
   * - BG1
     - 2
     - 72 to 128
     - 8
     - 8.00
   * - BG1
     - 3
     - 144
     - 8
     - 8.00
   * - BG1
     - 4
     - 160, 176
     - 8
     - 8.00
   * - BG2
     - 1
     - 2 to 64
     - 1.33 (Zc = 2) to 8
     - 1.34 to 8.00
   * - BG2
     - 2
     - 72 to 128
     - 8
     - 8.00
   * - BG2
     - 3
     - 144, 192
     - 8
     - 8.00
   * - BG2
     - 4
     - 160, 176
     - 8
     - 8.00

At ``k = 1`` the rate follows the lifting size:

.. list-table::
   :header-rows: 1

   * - Zc
     - limit
     - derived
     - measured, BG1
     - measured, BG2
   * - 2
     - bank
     - 1.33
     - 1.34
     - 1.35
   * - 4
     - bank
     - 2.67
     - 2.68
     - 2.68
   * - 7
     - segments
     - 4.00
     - 4.00
     - 4.01
   * - 8
     - bank
     - 5.33
     - 5.35
     - 5.25
   * - 15
     - segments
     - 5.45
     - 5.46
     - 5.44
   * - 36
     - segments
     - 7.20
     - 7.21
     - 7.19
   * - 60
     - segments
     - 7.50
     - 7.50
     - 7.50
   * - multiples of 8 from 16
     - none
     - 8
     - 7.90 to 8.00
     - 8.00

The small shortfall at BG2 for Zc from 5 to 12 comes from the filler start,
which costs one segment each time the copy passes it.

Worst case
----------

Besides the sustained rate, a copy takes no LLRs in the following cycles.
The 16-beat input buffer hides gaps of up to 16 cycles from the port.

.. list-table::
   :header-rows: 1

   * - event
     - cycles without LLRs
   * - start of a copy, after its job is taken
     - 3
   * - end of a copy, from its last beat to the end of its last write
     - 7 to 13
   * - clear of a first copy (``R`` words in every bank, one a cycle)
     - ``R`` less the beats the window buffers take meanwhile: 92 of 102 at
       BG1, Zc = 176; 70 of 78 at BG2, Zc = 192
   * - filler start or ``Ncb`` inside a beat
     - 1
   * - checkpoint before the copy, from its last write to the first read of
       its load, when no earlier checkpoint is still served
     - 5
   * - load of the same block before the copy (held by the descriptor unit
       until the load's last read)
     - ``4 R``: 408 at BG1, Zc = 176; 312 at BG2, Zc = 192
   * - from the load's last read to the take of the held copy's job
     - 2

The worst-case rate of a copy of ``e`` LLRs is therefore
``e / (e / r + t)``, with ``r`` the sustained rate and ``t`` the sum of the
gaps that apply. For the largest sizes the measured first copies of twice
the circular buffer ran at 7.73 (BG1, Zc = 176) and 7.76 (BG2, Zc = 192)
LLRs a cycle, and the lowest figure of any size is that of Zc = 2 (1.31 with
its clear).

A copy behind its own block's checkpoint takes no LLRs for the sum of the
checkpoint's end, the 5 cycles to its load, the load, the 2 cycles to the
held copy's job and the copy's start. At the ports a full buffer adds 16
cycles, 15 in which the combiner takes the beats up to the checkpoint's last
and one in which it takes the next copy's first beat, after which
``s_llr_tready`` rises. With 9 cycles at the end, 16 + 9 + 5 + 408 + 2 + 3 =
443 cycles pass between the checkpoint's last beat and the next beat taken
at BG1, Zc = 176, and 347 at BG2, Zc = 192.

In the base design the combiner always wins its bank, so the rates above do
not depend on loads. A refused request only delays its own bank. The unit
testbench refuses up to 60% of the combiner's requests at random, and the
sums stay exact.
