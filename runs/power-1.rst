power-1: workload power of route-14 by class, and the fill's leakage
====================================================================

The sign-off command's power check alone
(``signoff run signoff/cobourg_ldpc.toml --only power -j 2``, its own
``--out``) on route-14 as main builds it (commit 62fd4e5, base
``6_final.def`` MD5 1725037d..., the same as route-14's), beside the start
of the whole run signoff-9. It ran for 1,207 s and ended SIGNOFF PARTIAL
with its one check passed: 100% of 751,945 pins annotated, 182.9 mW on the
run ``test=workload`` in mode func at TT, clk at 0.943 ns.

.. code-block:: text

   figure (mW)            release 1.0 (route-13, signoff-8)   route-14 (power-1)
   total                        183.00                           182.91
   macros                       136.14                           136.15
   standard cells                46.86                            46.76
     clock network               11.67                            11.68
     sequential                  21.61                            21.63
     combinational               13.58                            13.45
   leakage, all cells             3.29                             3.31

Standard cells by class
-----------------------

``scripts/power_classes.py`` sums the per-instance table that the check
writes (``power/instances.tsv``, workload activity, extracted wires, TT)
by class and threshold flavour. The same script on signoff-8's table of
route-13 gives the other column. Change, route-14 against route-13:

.. code-block:: text

   class                     cells   int mW  switch mW  leak mW  total mW
   clock tree                    0    0.004      0.005   0.0000     0.009
   registers                     0    0.001      0.027   0.0000     0.028
   hold buffers            -13,169   -0.241     -0.076  -0.0015    -0.318
   repair and port buffers     229    0.003      0.097   0.0011     0.101
   other logic                -177    0.021      0.046   0.0184     0.086
     RVT                    -2,769   -0.078     -0.061  -0.0003    -0.140
     LVT                     1,026    0.023      0.015   0.0011     0.040
     SLVT                    1,566    0.076      0.092   0.0176     0.186
   fill, decap and tap      -7,398    0.000      0.000   0.0000     0.000
   standard cells          -20,515   -0.213      0.099   0.0181    -0.095

On the workload, release 1.1's standard cells take 0.1 mW less than
release 1.0's. The hold buffers that the scan order removed saved
0.32 mW. Setup repair of route-14 swapped about 2,600 logic cells of
other logic to LVT and SLVT, which costs 0.19 mW, 0.018 mW of it leakage.
The registers' switching rose by 0.03 mW, because each scan output now
drives the wire to the next register itself instead of a hold buffer.

The final report's figure (257.0 against 248.4 mW, route-14's record) puts
one default activity on every net at the slow corner. It is not the
workload's and was not split here.

Fill
----

The kit's Liberty has no fill, decap or tap cell in any flavour, so the
power check counts them at 0 W. ``scripts/fill_leakage.py`` takes each
cell from the kit's cell netlists and simulates its supply current with
the kit's transistor models. Fillers and taps hold no device. A decap is
two transistors whose gates are the capacitor, so its leakage is gate
current:

.. code-block:: text

   cell          TT 0.7 V 25 C (nW)      SS 0.63 V 100 C (nW)
                 RVT    LVT    SLVT      RVT    LVT    SLVT
   DECAPx1      0.0017 0.0023 0.0031    0.0019 0.0026 0.0037
   DECAPx10     0.0165 0.0224 0.0302    0.0196 0.0267 0.0358

As a check of the method, INVx1 with its input low simulates at 0.036,
0.29 and 2.9 nW (RVT, LVT, SLVT at TT) against Liberty's 0.053, 0.52 and
5.1 nW, a steady factor of 0.55 to 0.67 across flavours and corners.

.. code-block:: text

   placed fill       decaps  fillers   TT uW   SS uW
   route-13  RVT    198,521  102,663   2.211   2.628
             LVT     12,661    8,074   0.174   0.208
             SLVT    10,248    6,144   0.197   0.234
   route-14  RVT    194,908   94,082   2.238   2.659
             LVT     13,722    8,431   0.194   0.231
             SLVT    12,599    7,171   0.249   0.296

Every fill cell of both layouts (338,311 and 330,913) takes the flavour of
the nearest cell on its left in the row, so each gap continues its
neighbour's threshold implant. Route-14 has more SLVT fill because setup
repair made more SLVT logic cells. The whole fill leaks 2.7 uW at TT, and
one flavour alone would save under 0.2 uW. The list stays the platform's,
all three flavours, stated in ``flow/config.mk``. The kit's DRC deck has
no rule on the width of a threshold implant (it forbids only overlaps),
so no run shows what the continuity gains, and none was needed for the
choice. The layout is unchanged.

Not measured: the final report's default-activity estimate by class.
