Top ECO, run 2
==============

The ECO stage with its extraction in a session of its own (commit 22e22aa), on the routed
database of top_route_8, run by hand into ``build/ncr_top_eco`` at 4 threads beside the whole
sign-off run of top_signoff_3, and followed by the final stage from its database. It took
65 minutes, the detailed route most of it.

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.127, hold_slow_ns -0.086, wns_fast_ns 2.361, hold_fast_ns -0.147, tns_ns -0.473
   [INFO RSZ-0038] Inserted 93 buffers in 50 nets.
       final |       0 |      12 |        2 |      0 |     6 |    +0.0% |    0.058 |  ... | u_crossbar/out_words\[67\]$_SDFFE_PP0P_/D
     final |       0 |       4 |            0 |    +0.1% |   0.050 |   0.000 | u_sorter/g_partition[3].list_entries[225]$_DFF_P_/SCD
   ECO: 408 cells new, resized or moved, 0 wires with an extended point, 782 nets routed again
   [INFO DRT-0199]   Number of violations = 2681.
   [INFO DRT-0199]   Number of violations = 573.
   [INFO DRT-0199]   Number of violations = 498.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 11 net violations.
   ...
   [INFO ANT-0002] Found 0 net violations.

With the extraction out of the routing session no wire has an extended point, and the
incremental route starts at 2,681 violations instead of 870,704 (top_eco_1) and ends clean.
One round of diodes cleared 11 antenna nets.

Sign-off read the result for timing, antennas and routing only (top_signoff_4,
``signoff run signoff/ncr_top.toml -D layout=build/ncr_top_eco --only timing,antenna,routing``):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8 (top_signoff_3)
     - after the ECO, flow extraction
     - after the ECO, sign-off (top_signoff_4)
   * - setup slack, slow (ns)
     - -0.127 (9 endpoints)
     - +0.056
     - -0.005 (1 endpoint, ``stub_ready`` to ``u_stub_queue/free_words[7]``)
   * - hold slack, slow and fast (ns)
     - -0.086, -0.147 (42 endpoints at fast)
     - +0.176, -0.033
     - -0.033 at fast (1 endpoint, a scan path into a synchronizer's first stage)
   * - pins over the slew limit at slow
     - 7, worst 3.059 ns
     - not read
     - 7, worst 3.078 ns
   * - antenna nets
     - 0
     - 0
     - 0

The setup endpoint that the flow reads at +0.056 ns and sign-off at -0.005 ns is a port path,
whose input driver and budget the flow does not model as sign-off does. It was not traced
further here. The hold repair reached +0.050 ns on the ECO's own parasitics, and the rerouted
nets took 0.083 ns of it back on one path.

The slew misses are all on ``scan_mode``, which the port drives alone to all four partitions
and the stub queue, 4.6 mm of wire. Case analysis holds it constant in both modes, and the
resizer leaves constant nets. The stub queue macro's ``A_MEN`` pin (0.655 ns against 0.595 ns)
is driven by a gate that reads ``scan_mode``. Run 3 lifts the case analysis for the ECO's design
repair.
