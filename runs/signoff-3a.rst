signoff-3a: make signoff on 31f7d37, sign-off command ended by the kernel
=========================================================================

``make signoff SIGNOFF_JOBS=6`` on a clean checkout of commit 31f7d37, with
``build/`` on an empty folder. Synthesis, the layout (route-6) and the
views were built in 25 minutes 38 seconds in all. The sign-off command
passed size, design, bench, structure, placement, coverage, grid and equiv,
and then the kernel's out-of-memory killer ended its main process (12.4 GB)
11 minutes in, while a partial sign-off run of route-5 and other jobs
shared the machine. ``make signoff`` went on to its own checks, which all
passed, and ended with a failure:

.. code-block:: text

   19 passed, 0 failed                                      (make check-targets)
   scan shift PASS: 16 chains, 256 bits each after the chain length
   scan shift: the netlist passes and the fault copy fails
   reset from X PASS: 6 outputs
   reset from X: the netlist passes and the fault copy fails

Verdict: no sign-off verdict. The command was run again alone on the same
build as signoff-3. A whole run needs the machine to itself: the Makefile
and README say so.
