Top ECO, run 1
==============

The first run of the post-route ECO stage (``flow/top_eco.tcl``) in ``make -j2 signoff`` on
commit 90c162e, on the routed top of top_route_8. It read the routed database, extracted it in
the same session with the kit's rules and via resistance, read one SPEF a corner, repaired on
those parasitics, and routed the changed nets again.

The repairs worked:

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.127, hold_slow_ns -0.086, wns_fast_ns 2.361, hold_fast_ns -0.147, tns_ns -0.473
   [INFO RSZ-0035] Found 49 fanout violations.
   [INFO RSZ-0038] Inserted 93 buffers in 50 nets.
       final |       0 |      12 |        2 |      0 |     6 |    +0.0% |    0.058 |  ... | u_crossbar/out_words\[67\]$_SDFFE_PP0P_/D
         0 |       0 |       0 |            0 |    +0.0% |  -0.147 |  -0.645 | u_crossbar/g_head[5].u_head.spare_data[10]$_DFF_P_/SCD
     final |       0 |       4 |            0 |    +0.1% |   0.050 |   0.000 | u_sorter/g_partition[3].list_entries[225]$_DFF_P_/SCD
   ECO: 408 cells new, resized or moved, 543 wires with an extended point, 1325 nets routed again

The incremental detailed route then failed:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 870704.

A whole first detailed route of the same top starts at 26,263 violations, and the diode rounds
of the route stage, which also route incrementally, at 795 and 123. The run was stopped after
its first pass.

Cause
-----

The ECO extracted the parasitics in the session that routed afterwards. Extraction rewrites the
routed wires for its RC networks and drops the router's patches, which the final stage already
avoids by writing its database before it extracts. The detailed router then read wires without
their patches, and 543 wires with an extended point inside a path, which it misreads as
diagonal segments (DRT-1010, seen on the first ECO test of top_route_7).

Fix
---

Extraction runs in a session of its own (``flow/top_eco_extract.tcl``), which only writes the
SPEF, and the ECO session reads it. The layout signed off in this session (top_signoff_3) is
top_route_8 without the ECO (``TOP_FINAL_SOURCE = route``). Run 2 tests the fix.
