Top ECO, run 3
==============

The ECO stage of commit 886c0fc on the routed database of top_route_8, run by hand into
``build/ncr_top_eco2`` at 8 threads with the extraction of top_eco_2 (the same database), and
followed by the final stage. It took 47 minutes. The only change from run 2 is that the case
analysis of ``scan_mode`` is lifted for the design repair, so that the resizer sees its net.

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 95 buffers in 51 nets.
   ECO: 410 cells new, resized or moved, 0 wires with an extended point, 785 nets routed again
   [INFO DRT-0199]   Number of violations = 2861.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 11 net violations.
   [INFO ANT-0002] Found 0 net violations.

Sign-off read the layout for timing, antennas and routing only (top_signoff_5,
``signoff run signoff/ncr_top.toml -D layout=build/ncr_top_eco2 --only timing,antenna,routing``):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8 (top_signoff_3)
     - top_eco_2 (top_signoff_4)
     - top_eco_3 (top_signoff_5)
   * - setup slack, slow (ns)
     - -0.127 (9 endpoints)
     - -0.005 (1)
     - -0.007 (1, ``stub_ready`` to ``u_stub_queue/free_words[7]``)
   * - hold slack, fast (ns)
     - -0.147 (42 endpoints)
     - -0.033 (1)
     - -0.032 (1, ``g_link[5].u_fifo/read_data[4]`` to a synchronizer's scan input)
   * - pins over the slew limit at slow
     - 7
     - 7
     - none
   * - antenna nets
     - 0
     - 0
     - 0

The slew misses are gone. The flow's own extraction reads the setup endpoint at +0.056 ns where
sign-off reads -0.007 ns. It is a path from the ``stub_ready`` port, and the 0.063 ns between
the two readings was not traced. The hold miss is a scan path that the repair closed to
+0.050 ns on its estimates, and the rerouting took 0.082 ns of it back.

The ``s_axi_aclk`` port-register skew is unchanged (0.636 ns against 0.522 ns, 4 of 100
registers over), and the routing check passes. No whole sign-off run has read this layout.
