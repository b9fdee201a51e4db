Top route, run 9
================

Global route and detailed route on the tree of top_cts_8, by ``make top-final`` at 12 threads
on commit 077e4e4, with the flow's parasitics on the RC fitted to sign-off's extraction
(rc_correlation_1). The global route took 18 minutes and the detailed route 76.

Global route
------------

.. code-block:: text

   Total          3858151        761950           19.75%             2 /  0 / 25
   [INFO RSZ-0046] Found 261 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 130 hold buffers.

After repair and the diodes: setup +0.002 ns at slow, hold -0.009 ns at slow and -0.123 ns at
fast, on global-route parasitics with the fitted RC, as in run 8. The worst hold path is again a
scan path into a crossbar head register behind a skewed clock gate.

Detailed route
--------------

Detailed routing ended with no violation (25,897, 7,801, 6,726, 266 and 0 violations after its
passes). Two rounds of diodes followed (39 nets, then 3, then none).

Extraction of the routed database
---------------------------------

The ECO stage's own extraction of ``route.odb`` (top_eco_4, in a session of its own) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8
     - top_route_9
   * - setup slack, slow (ns)
     - -0.127
     - -0.351
   * - setup TNS, slow (ns)
     - -0.473
     - -3.188
   * - hold slack, slow and fast (ns)
     - -0.086, -0.147
     - -0.080, -0.145
   * - overflow at global route, after repair
     - 35
     - 25
   * - violations and antenna nets after detailed routing
     - 0, 0
     - 0, 0

The worst setup paths are the stub queue macro's read data into ``captured_word`` (-0.351 ns),
the crossbar's head registers into ``out_words`` (-0.278 ns) and a link FIFO's read count
(-0.225 ns). Setup read 0.35 ns worse after detailed routing than at global route, where run 8
lost 0.31 ns; the ECO stage repairs on this extraction.
