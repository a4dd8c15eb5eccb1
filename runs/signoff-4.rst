signoff-4: whole sign-off of route-8 and the ECO
================================================

A clean clone of commit ea90734, with build/ on an empty folder, ran
``make clean-flow``, ``make signoff-build NUM_CORES=8`` (synthesis, the base
layout, its views, the ECO stage and the ECO's views, 10 minutes) and
``make -k signoff-base SIGNOFF_JOBS=4``. Its synthesis netlist and routed
DEF are byte-identical to route-8's.

Base revision
-------------

The sign-off command took 99 minutes: SIGNOFF FAIL, 24 passed, failed
electrical, open mutants and goals (both under their pending rows).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2004 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: desc_data[9], s_llr_tvalid
   PASS  slack        36 of 36 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 5771 s
   OPEN  mutants      1 of 2 items passed, 5949 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals        3 of 4 items passed, 0 s
           error die_aspect: this run measured no figure width_um
   SIGNOFF FAIL cobourg_ldpc (not signed off): 24 passed; failed: electrical; open: mutants, goals

Timing repair after the tree had taken both ports' buffers away. At
placement ``s_llr_tvalid`` already fed an AND2 directly, and after the
tree repair's remap move put an AO22 on ``desc_data[9]`` in place of its
inverter. Route-6 had passed the check by chance. Commit 8181c15 adds a
step after the last repair at global route that gives every signal port
whose net meets logic a buffer of its own (``flow/port_buffers.tcl``). On
route-8's global-route database it found desc_data[9], s_llr_tvalid and
test_mode. The whole run is repeated as signoff-5.

Figures of this run: setup +28.6 ps (func, SS), hold +3.8 ps (FF), IR
drop 1.51% on VDD and 1.70% on VSS, 182.8 mW, DRC 0 in the judged rules
(119,948 markers of the stock deck not judged), router 0, coverage 99.8% of
lines and 98.9% of branches, 143,501 cells by the command (143,773 in
synthesis). The project's own checks after it passed: targets 19 of 19,
scan shift through all 16 chains, and the reset from X, each with its fault
copy failing.

ECO revision
------------

The ECO's sign-off command (``make signoff-eco``) was started beside the
base's with ``SIGNOFF_JOBS=3`` and its OOM score raised, so that memory
running short would end it and not the base's run. It was ended so twice,
11 minutes in each time, while both runs held over 40 GB. The checks it
finished passed: size, structure, grid, placement, design and frozen (7 of
7, 15 cells added, no start cell moved, the two new flops allowed as new
clock-tree sinks). The project's own checks on the ECO passed (targets 19
of 19, scan shift through all 16 chains with chain 11 at 2,565, reset from
X). The two sign-off runs cannot share this machine.
