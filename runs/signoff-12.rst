signoff-12: the whole run of release 1.3
========================================

A clean clone of the main line beside the working checkout,
so that the locked limits and the locked testbench were there and the lock
check ran, with build/ on an empty folder under /var/cache. The run went in
parts, because the race bench was still being written when the layouts
were ready:

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - time
     - result
   * - ``make signoff-build NUM_CORES=8``: base layout, its views, the
       ECO's synthesis, ``make eco-metal`` and its views
     - 8d69ad5
     - 22:25 to 22:47
     - base ``6_final.def`` MD5 90960250..., ECO 7c9a5815...
   * - ``make signoff-eco NUM_CORES=4 SIGNOFF_JOBS=4``: sign-off command
       with ``--record``, then the own checks
     - 8d69ad5
     - 22:48 to 00:31
     - SIGNOFF PASS, 29 checks; own checks passed
   * - ``make signoff-base`` (sign-off command with ``--record``); the own
       checks by hand after it
     - 98f6985, pulled onto the same clone
     - 00:31 to 02:06
     - SIGNOFF PASS, 29 checks; own checks passed (01:02 to 01:04)

98f6985 differs from 8d69ad5 in one comment of ``rtl/cobourg_ldpc.sv``, in
documents, CI and the sign-off configurations, which add the race bench
``release_race_tb`` as an extra bench and empty the pending list. The
pulled RTL file kept its old date, so make rebuilt nothing. The base's
sign-off command started by a dry run of make (``make -n``), which runs a
recipe line that calls make; it ran in full, while its own checks were
only printed, so they were run by hand on the same build afterwards
(01:02 to 01:04).

Beside the run went function checks of the three configurations, a CI run
and the bench's own trials at three and four threads, and later report
scripts at a high OOM score. The ECO's first ``--release`` run, started at
01:01 beside the base's sign-off, the ECO's function checks and the base's
own netlist simulations with the highest OOM score on purpose, was killed
by the kernel's out-of-memory killer at 01:05 (exit 137) during its first
checks, and the base's run went on.

Both revisions
--------------

Both revisions give SIGNOFF PASS with no pending row, the base for the
first time. The verdict lines are in ``runs/excerpts/signoff-12-base.txt``
(printed from the base's ``report.json``, since the make that started it
kept no log) and ``runs/excerpts/signoff-12-eco.txt`` (from the make log).
``runs/signoff.csv`` holds both revisions' figures from this run.

.. code-block:: text

   figure (sign-off)                 release 1.1, signoff-9     release 1.3, signoff-12 (base / ECO)
   setup SS func / shift             +48.7 / +200.6 ps          +27.9 / +166.9 ps
   hold FF                           +5.9 ps                    +6.0 / +6.1 ps
   cells after synthesis, placed     144,935, 166,742           143,187 / 144,609, 167,377
   SLVT share                        7.0%                       5.2%
   hold buffers (flow)               1,948                      2,119
   clock latency, skew at SS         359.6 ps, 57.5 ps          360.8 ps, 60.6 ps
   port registers (FF)               16.7 ps                    18.6 ps
   workload power, cells / macros    182.9 mW, 46.8 / 136.1     182.3 mW, 46.2 / 136.1
   IR drop VDD / VSS                 1.67% / 1.69%              1.54% / 1.71%
   coverage lines / branches         99.8 / 98.9%               99.8 / 98.9% (ECO 99.1%)
   mutants all / control             25 of 30 / 17 of 20        26 / 27 of 30, 17 of 20
   die                               425.572 x 267.483 um       425.074 x 267.171 um
   ECO cells added, moved            17, 0                      0, 0 (15 spares, 47 nets rerouted)
   grant loop SS, base / with rule   +152.0 / +139.1 ps         +105.5 / +90.3 ps

The flow's final report of the base read +21.1 ps of setup and +6.4 ps of
hold, 320 tracks of global-route overflow, and a clock latency of 383.2 ps
on average. The ECO stage took 15 spares of the grant clusters (two
flip-flops, twelve gates and a BUFx4 of ``spare_grant_1`` to
``spare_grant_3``), freed 36 spare inputs from their tie nets and rerouted
47 nets. The floorplan check of both revisions passed, the ECO's with the
spares it took (25 items).

Setup against release 1.1
-------------------------

Setup is 20.8 ps under release 1.1's. The spare field alone cost 14.9 ps
in the flow (run record spares-2), where one unconnected cell moved the
same layout by 12.6 ps through repair's sizing. The worst paths at
sign-off (``scripts/path_limits.py`` on ``timing/func/SS/setup.rpt`` of the
ECO run; the base's worst path is the same at +27.9 ps):

.. code-block:: text

     slack stages   data   skew  largest stage                start -> end  (ps)
     +27.9     25  826.5  -36.1  86.7 SDFHx1_R    u_desc_unit.tag_used[8] -> u_desc_unit.stage2_limit[1]
     +31.7     26  822.7  -36.2  86.7 SDFHx1_R    u_desc_unit.tag_used[8] -> u_desc_unit.stage2_limit[0]
     +32.1     26  815.4  -36.1  86.7 SDFHx1_R    u_desc_unit.tag_used[8] -> u_desc_unit.stage2_limit[7]
     +33.7     12  802.2  -38.3 103.5 FAx1_R      u_decoder.east_rotation[0] -> u_decoder.g_lane[32].u_lane.old_parity
     +34.1     12  800.3  -39.0 105.8 FAx1_R      u_decoder.west_rotation[0] -> u_decoder.g_lane[26].u_lane.old_parity

The three worst end in the region scan's limit register, whose logic the
region mend did not change. Their capture clock comes 36 ps before the
launch clock, against 13 to 22 ps on release 1.2's worst paths, and the
launch register is an RVT scan flop of 86.7 ps. The rest of the loss was
not split further.

The grant loop
--------------

``make grant-loop`` on this build, the flow's timer on the routed
databases: the base keeps +105.5 ps of setup at SS in the loop, against
the floorplan's aim of about 100 ps for the rule, and +34.1 ps of hold at
FF. With the rule the loop keeps +90.3 ps, on the path from
``g_bank[2].request`` to ``clear_left[2]``, and the rule's own ends keep
+276.3 ps at SS and +76.7 ps at FF.

Release runs
------------

``--release`` on the same build, each revision with its own ``--out``, at
98f6985:

- base, ``build/flow/release_cobourg_ldpc``, 02:06 to 03:39: SIGNOFF PASS,
  29 checks passed, the record check finding 17 of 17 figures within
  ``runs/signoff.csv`` (``runs/excerpts/signoff-12-base-release.txt``);
- ECO, ``build/flow/release_cobourg_ldpc_eco``: the first start (01:01) was
  killed for memory, as above; the second, from 02:35 beside the
  base's release run with the highest OOM score on purpose, was killed the
  same way at 02:41 (exit 137, 17.9 GB resident) after its grid check. It
  was not started again: alone it takes about 1.5 hours, which the session
  had no longer.

Function checks with the race bench
-----------------------------------

The race bench joined the configurations after the ECO run had started.
``signoff run --only lock,design,bench,coverage,mutants`` ran it in each
configuration on 98f6985's RTL, with its own ``--out``:

- ECO (``so_eco_fn``, three jobs, 1,205 s): PASS, coverage and mutants
  as in the whole run (27 of 30, 17 of 20);
- 1.15 GHz grade (``so_fast_fn``): mutants 26 of 30 and 17 of 20, both bars
  met, failing only on the grade's pending row, which was then removed;
- the base runs it in its whole run above.

Not run: the 1.15 GHz grade's layout and sign-off from the mended RTL, and
a rebuild of the layouts at 98f6985.
