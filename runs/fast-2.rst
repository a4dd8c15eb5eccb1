fast-2: the merged spare field in both grades, and the grade's timing at sign-off
=================================================================================

The spare field (spares-2) and the metal-only ECO stage (eco-metal-4) were
merged onto release 1.2 and built from that merge in a build folder of its
own at four threads, beside signoff-11 and CI: ``make gds`` from the
release's synthesized netlist, ``make eco-metal grant-loop``, and ``make
fast``.

- The 1.06 GHz base came out as spares-2's layout byte for byte
  (``6_final.def`` MD5 2b3eda52...): setup +26.6 ps at SS, hold +6.7 ps at
  FF, 1,637 hold buffers, 167,023 cells (SLVT 5.8%), 854 spare cells.
- The metal-only ECO on it gave eco-metal-4's figures: 17 spares taken, no
  cell added or moved, grant loop +116.1 ps at SS and +18.7 ps at FF, rule
  ends +198.8 ps and +68.7 ps.
- The 1.15 GHz grade with the field (``6_final.def`` MD5 d4ecaf5c...) and
  ``make fast-footprint``, ``make check-targets`` on it:

.. code-block:: text

   figure (flow)                     fast6 (release 1.2)    with the field
   setup SS / hold FF                +27.1 / +6.1 ps        +23.0 / +6.1 ps
   hold buffers                      1,631                  1,775
   cells, SLVT share                 166,839, 8.8%          167,860, 8.7%
   global-route overflow, repaired   275 tracks             301 tracks
   clock latency mean (SS, flow)     391.1 ps               392.0 ps

   make fast-footprint   PASS units, outline, rows, 24 macros, pins, supply grid; the moved-macro copy fails
   make check-targets    24 passed, 0 failed (spare count, ties, open outputs, each cluster's flops on one
                         leaf of its region's clock, places clear of the spine and the 12 pin channels)

Sign-off timing of the grade with the field
-------------------------------------------

``signoff run signoff/cobourg_ldpc_fast.toml --only slack,clocks,electrical
-j 2`` with its own ``--out``, on the grade's layout with the field:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1526 s
   PASS  slack        36 of 36 items passed, 1531 s
   PASS  clocks       16 of 16 items passed, 3956 s
   SIGNOFF PARTIAL cobourg_ldpc_fast (not signed off): 3 passed; not run: the other checks

.. code-block:: text

   figure at sign-off                release 1.2 (signoff-11)   with the field
   setup SS func / shift             +43.0 / +128.8 ps          +40.2 / +160.3 ps
   hold FF func and shift            +3.8 ps                    +1.7 ps
   endpoints below zero (func SS)    0 of 80,255                0 of 80,305
   clock latency, skew at SS         370.5 ps, 66.5 ps          371.9 ps, 69.9 ps
   port registers from the mean      31.5 ps                    27.0 ps (at most 43.45)

The worst hold is again a scan hop between lanes, from lane 1 to lane 60
(+1.7 ps), as in release 1.2 (lane 61 to lane 1, +3.8 ps). The spare flops
are spliced into the shortest chains, so some hops differ from release
1.2's; why this hop lost 2.1 ps was not traced. The grade's release stays
release 1.2. The grade at release 1.3 carries the field without a whole
run, and its hold margin is thinner.

Not run: a whole sign-off run of either revision with the field, the power
and IR checks on them, and views.
