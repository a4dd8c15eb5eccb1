route-7: scan output buffers on the supplies at once
====================================================

Commit 0b87a5e: the flow of signoff-3 with one change, the scan stitch
connecting the scan output buffers that it adds to the supply nets at once
(before, they joined the supplies only at the final report's global
connection, and the placed-design check of CI failed on them). Same
synthesis as route-6, 8 threads, netlist to GDS in 11 minutes 42 seconds.

- The placed-design check (``make ci-place-checks``) passes on its
  placement: 24 macros, 176,599 instances.
- Its routed DEF and netlist are byte-identical to route-6's (md5
  73dfb525... and 00c8b215...). The GDS files are of equal length and differ
  in 1,902 bytes, all inside the library and structure date records
  (record types BGNLIB and BGNSTR), so signoff-3's results stand for this
  commit's layout.
