rtl-mend-1: trace match and bench of the region-check and reset mends
=====================================================================

Two RTL faults were mended on top of 81871e8 (the RTL of release 1.2 and
of the spare field, equal to edbaa2c's):

- 4c70820, desc unit. The region scan read ``tag_used``, ``tag_end`` and
  ``tag_base`` afresh in each of its 19 cycles, so a tag released during a
  scan was in use for some candidates and free for others. A first copy
  taken in that window could get code 2 or a base that neither table state
  gives, and ``largest_free`` could show such a range. The check and the
  range now take only a scan that ended with ``scan_dirty`` clear, and a
  torn scan is repeated at once.
- 8d69ad5, resets. Four ``reset_sync`` copies in the ``clk`` domain each
  sampled the raw ``rst_n`` with a first flop of their own, so a release
  near an edge could open ``desc_ready`` a cycle before or after the
  descriptor unit left reset. The stream gates are now one flop each
  (``reset_sync_copy``) behind the core's synchronizer, and each unit
  sees the far side of its handshake through its port's gate. The ports
  open three ``clk`` cycles after the release instead of two.

Trace match
-----------

``scripts/trace_match.sh`` at two threads, the bench and workload case
unchanged since 31f7d37:

.. list-table::
   :header-rows: 1

   * - old tree
     - new tree
     - result
     - folder
   * - 81871e8
     - 81871e8 with 4c70820's ``desc_unit.sv`` (the tree of 4c70820)
     - PASS, 66,822 cycles equal
     - ``build/tm/runs/81871e8_desc_only``
   * - 81871e8
     - 8d69ad5
     - FAIL, first difference on cycle 66
     - ``build/tm/runs/81871e8_new``

.. code-block:: text

   first difference on trace line 67
     old: T 66 10 000 000000000000 01 0000000000000000 010 00 0000 ...
     new: T 66 10 000 000000000000 00 0000000000000000 010 00 0000 ...
     desc_valid,ready: old 01, new 00
   TRACE MATCH FAIL: port traces differ from cycle 66

The region mend moves no port in the workload. Whether a scan of the
workload was torn and repeated was not counted. The reset mend moves ``desc_ready``'s
first rise by one cycle, and the bench's stimulus follows the ports, so
the rest of the trace moves too: 3,746 later cycles differ even from the
old trace shifted by one. Both trees pass the workload.

Bench
-----

``signoff run signoff/cobourg_ldpc.toml --only lock,design,bench -j 6`` on
the working tree of 8d69ad5 (``build/so_rtl1``): lock 3 of 3, design 14 of
14, bench 16 of 16 in 26 s, ``bench_bg2_z192_iteration_cycles`` 1,494 as
before. ``make eco-rtl`` applies eco/rtl.patch to the mended RTL.

Not run here: the tests of the two faults, which came after in a bench of
their own, and any layout of the mended RTL.
