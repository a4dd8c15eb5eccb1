rebuild-1: the 1.06 GHz layouts after the 1.15 GHz grade's commits
===================================================================

The grade's commits change the constraints (the period from
``CORE_PERIOD``), ``flow/config.mk`` and ``flow/global_route_pre.tcl``,
each change taking effect only when ``CORE_PERIOD`` is set. Two rebuilds
from synthesis at four threads, each in a build folder of its own, beside
signoff-9, checked that the 1.06 GHz layouts stay as release 1.1 built
them:

.. code-block:: text

   build          commit (working tree)      base 6_final.def   ECO 6_final.def
   base_check     after the SDC change       1725037d...        not built
   base_check2    b411621                    1725037d...        b97cb8e8...
   signoff-9      62fd4e5 (release 1.1)      1725037d...        b97cb8e8...

Both DEFs are the same byte for byte. ``scripts/same_footprint.py`` also
gave all six parts equal between base_check and main's build. The views
written from these DEFs were not compared file by file.
