Top route, run 8
================

Global route, detailed route, final extraction and GDS on the tree of top_cts_7, built by
``make -j2 signoff`` on commit 90c162e from an empty ``build/``, with the flow's parasitics on
the RC fitted to sign-off's extraction (rc_correlation_1). The ECO stage of the same run did not
finish (top_eco_1), so the final stage took the routed database straight
(``make top-views top-route-picture TOP_FINAL_SOURCE=route`` on commit 22e22aa).

Global route
------------

.. code-block:: text

   Total          3858151        758658           19.66%             2 /  0 / 14
   [INFO RSZ-0038] Inserted 197 buffers in 196 nets.
   [INFO RSZ-0046] Found 300 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.1% |   0.037 |   0.000 | g_link[10].u_aligner/head[17]$_DFF_P_/SCD
   [INFO RSZ-0094] Found 192 endpoints with setup violations.
   Total          3858151        762735           19.77%             2 /  0 / 35

After the second route and the diodes: setup +0.187 ns at slow, hold -0.009 ns at slow and
-0.123 ns at fast, on global-route parasitics with the fitted RC. The worst hold path is a scan
path into a crossbar head register behind a skewed clock gate, whose clock comes 1.24 ns after
its launch register's at fast. Hold repair had reached +0.037 ns before setup repair and the
second route. The global route took 25 minutes.

Detailed route
--------------

Detailed routing at 8 threads ended with no violation after 58 minutes
(26,263, 8,061, 6,794, 256 and 0 violations after its passes). Two rounds of diodes followed
(23 nets, then 3, then none), 25 minutes in all.

Final
-----

The flow's extraction (kit's via resistance, capacitance scaled per corner as sign-off scales
it) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7
     - top_route_8
   * - setup slack, slow (ns)
     - -0.220 (sign-off -0.798)
     - -0.127
   * - setup TNS, slow (ns)
     - -1.214
     - -0.473
   * - hold slack, slow and fast (ns)
     - -0.289 (sign-off -0.163, -0.246)
     - -0.086, -0.147
   * - overflow at global route, after repair
     - 28
     - 35
   * - violations and antenna nets after detailed routing
     - 0, 0
     - 0, 0

The setup misses are crossbar paths from the head registers to ``out_words`` (-0.127 ns) and
the clock gate enables from the partitions' register slices (-0.105 ns). The hold misses are
scan paths into registers behind skewed clock gates. The final extraction repeats the ECO's own
reading of the routed database to the picosecond, and both follow sign-off's extraction
(rc_correlation_1).
