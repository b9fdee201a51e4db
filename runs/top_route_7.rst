Top route, run 7
================

Global route, detailed route, final extraction and GDS on the tree of ``top_cts_6`` (clock
wires estimated with Metal4's RC, clock gates skewed), with the committed settings of commit
8648a01 (``make top-route``, ``make top-gds``): slow-corner wire capacitance x1.25 for repair,
setup margin 0.3 ns over 30% of the failing endpoints, slew and load margin 40%, diodes only,
root buffers over fanout 8 split, up to two antenna rounds after detailed routing at a margin of
50%.

Global route
------------

.. code-block:: text

   4 clock buffer twins
   worst slack max -1.35
   worst slack min -0.27
   [INFO RSZ-0038] Inserted 209 buffers in 215 nets.
   [INFO RSZ-0046] Found 1081 endpoints with hold violations.
       final |       0 |       1 |  ... |  -0.209 |  -1.325 | u_sorter/data_sampled[32]$_DFF_P_/D
   [INFO RSZ-0099] Repairing 226 out of 756 (30.00%) violating endpoints...
       final | ... |   -0.404 | ... |     55 | u_stub_queue/free_words\[10\]$_SDFF_PN1_/D
   Total          3858151        765167           19.83%             2 /  0 / 28

After the second route and the diodes, on global-route parasitics with the scaled capacitance:
setup -0.719 ns at slow (TNS -10.232 ns), hold -0.213 ns at slow and -0.237 ns at fast. The
setup misses start at ``stub_ready`` (an input budget of 4.0 ns into the stub queue's free-word
logic) and in the counters; the hold misses are paths from partition 1's outputs into the
sorter's ``data_sampled`` registers, where hold repair placed one buffer and stopped. Global
route reads the register trees about 0.34 ns late against extraction while the partitions'
branches barely move (``top_route_5``), so these partition-output hold misses read about that
much worse here than they will be once extracted. Detailed routing was started on this result
because the layout was wanted for sign-off before the session's end, against the rule of
starting only with timing nearly met.

A run beside it, 7b (``build/ncr_top_d2``, nominal capacitance, setup margin 0.5 ns), ended
global route at -0.168 ns setup, -0.012 ns and -0.192 ns hold, overflow not read; it was not
routed.

Detailed route
--------------

Detailed routing at 10 threads ended with no violation after 48 minutes. Antenna check found 38
nets; the first round of diodes left 6, the second none.

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 38 net violations.
   [INFO ANT-0002] Found 6 net violations.
   [INFO ANT-0002] Found 0 net violations.

Final
-----

On the flow's own extraction (``make top-gds``):

.. code-block:: text

   wns_slow_ns -0.220
   hold_slow_ns -0.171
   register_latency_clk_slow_ns 4.295
   register_latency_s_axi_aclk_slow_ns 3.671
   hold_fast_ns -0.289
   register_latency_clk_fast_ns 1.999
   register_latency_s_axi_aclk_fast_ns 1.591
   tns_ns -1.214

against -0.939 ns, -0.299 ns and -0.121 ns on run 5. The GDS merges the four partitions and
holds 211 cells. The layout picture ``runs/ncr_top_route.png`` is drawn from this run's DEF.

Extraction puts the ``s_axi_aclk`` registers 0.62 ns (slow) and 0.41 ns (fast) ahead of
``clk``'s, where the tree stage had matched them within 0.03 ns on Metal4 estimates: the
Metal4 estimate holds for the ``clk`` tree within 0.2 ns but not for the ``s_axi_aclk`` tree,
whose delay cells sit on long wires. Sign-off on this layout is in ``top_signoff_2``.

``make top-views`` then wrote the hand-off views from this layout in about three minutes: the
Liberty of each corner in a session with that corner alone (``ncr_top_slow.lib`` gives a clock
tree path of 2.281 to 7.020 ns), the LEF, the netlist, the SPEF, the GDS and both SDC files.
