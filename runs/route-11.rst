route-11: hold repair after routing, first try
==============================================

A first version of ``flow/hold_eco.tcl`` (not committed) on route-10's
global route, in the working checkout at 8 threads. After detailed routing
it extracted the wires, found one endpoint under 5 ps (+4.2 ps) and ran
``repair_timing -hold -hold_margin 5`` on it. The repair did not stop at that
endpoint:

.. code-block:: text

   hold eco: 1 endpoints under 5 ps, worst 4.23529 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0132] Resized 2255 instances.
   [INFO RSZ-0032] Inserted 3952 hold buffers.

The session had read parasitics from the extraction and had no estimate
for the nets that the repair changes, so each changed net was timed bare
and showed new misses. The result met hold (+9.2 ps at FF) at the cost of
3,952 buffers and 2,255 resized cells, and was dropped.

The same run showed a second fault of that version: it read the
constraints before the extracted parasitics, so the port budgets counted
from a clock arrival without wires, and it saw +4.2 ps where the final
report saw -0.9 ps. The committed step reads the parasitics first, as the
final report does, and adds one delay buffer per endpoint by hand (route-12).
