place-1: first synthesis and placement
======================================

The whole RTL at full size (64 lanes, 24 macros) was synthesized at the slow
corner and placed on the designed floorplan, with scan flops swapped in after
the floorplan and 16 chains stitched after global placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells after synthesis
     - 129,685, of which 33,660 registers
     - synthesis summary
   * - cell area after synthesis
     - 19,677 um2 (47,767 um2 with the macros)
     - synthesis summary
   * - die
     - 414.1 x 260.3 um (1.591:1)
     - floorplan check
   * - utilization
     - 46% at the floorplan, 50.0% placed
     - flow logs, floorplan check
   * - scan
     - 33,650 flops swapped, 15 chains of about 2,240 on ``clk`` and one
       of 41 on ``pclk``
     - scan chain report
   * - setup WNS / TNS
     - -236 ps / -55.9 ns
     - detailed placement report

Cell count
----------

The plan estimated about 65,000 cells. The count is twice that. The decoder
core alone is about 94,000 cells. The flops of the kit have only an inverted
output, so synthesis adds about 12,000 inverters, and each lane holds 335
flops for two passes in flight (the 20-entry ``v2c`` FIFO, the old and new
records, the accumulator). The input side is about 32,000 cells, mostly
flops of the window buffers and the registered write data of the 16 macros.
The planned size follows this count, as the plan requires. The locked ceiling
of 130,000 cells still holds.

Failing paths
-------------

The worst path runs from the sequencer's ``v2c`` FIFO read pointer through a
buffer tree to all 64 lanes, then through the FIFO read select and the
new-value add and saturation (-236 ps):

.. code-block:: text

   Startpoint: u_decoder.u_sequencer.read_pointer[1]
   Endpoint: u_decoder.g_lane[45].u_lane.result[0]
     ... 213.81 ^ rebuffer9806/Y (BUFx4)      fanout 16
     ... 501.28 ^ _166363_/Y (OA22x2)         FIFO read select
     ... 1006.22 ^ _217232_/A (MAJx2)         add of v2c and c2v
   -236.33   slack (VIOLATED)

Other paths seen: the row-state read data crosses the die in one cycle (row
bank 4 to lane 53 is 417 um), the sequencer-to-lane logic is about 700 ps
deep, and the handshake outputs are gated by the core reset synchronizer,
about 525 um from ``m_dec_tvalid``.

Fix that followed
-----------------

The FIFO read select is to be decoded a cycle early and replicated beside
each lane group, the row-state read data registered beside its bank before
the rotation, and the handshake outputs gated by the reset input itself.
Each change must keep the port trace of the first passing RTL.
