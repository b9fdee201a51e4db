Top sign-off, run 7
===================

``signoff run signoff/ncr_top.toml -D layout=build/ncr_top_r3 --record -j 12 --out
build/signoff-top`` on commit c27f84e, on the layout of the third ECO round of top_eco_5 (its
record says how the three rounds ran), with the partition of partition_signoff_4. The pending
list was empty for this run, since the timing-only runs on the second round (top_signoff_6) had
cleared the hold and port-skew rows and the flow's extraction read the third round's setup at
+0.070 ns.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 296 s
   PASS  clocks       22 of 22 items passed, 714 s
   PASS  electrical   19 of 19 items passed, 281 s
   PASS  power        5 of 5 items passed, 717 s
   PASS  routing      6 of 6 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1343 s
   FAIL  lvs          10 of 11 items passed, 1873 s
           fail shorts: 1 shorts: _0427_ [_1674_/Y (2253.60, 1604.61)] with net25709 [_1676_/B (2274.96, 1593.27)]
   PASS  drc          3 of 3 items passed, 9694 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL ncr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, rebuilt, faults, record

Slack: setup +0.0699 ns at slow (the flow's extraction read +0.070 ns), hold +0.027 ns at fast
on a link data input port, +0.080 ns at typ and +0.124 ns at slow, in both modes. The clock and
electrical checks pass: every port register within its bound, clock slew within 150 ps at typ,
no slew, load or fanout miss.

LVS finds one short between two nets of the stub queue's free-word logic. Their wires and
every pin of their cells are the same in the routed database of top_route_9 (before any ECO
round) as in the third round's, so the short is not a change of the ECO. The detailed router
reported no violation, and a search of the streamed GDS for a merged Metal1 to Metal4 shape that
touches both nets near their cells found none. The cause is not found; the item stands in
``signoff/pending``.

DRC passes (862 rules of the deck, partitions and SRAMs as black boxes), after 2 hours
42 minutes. Power on the workload is 187.39 mW, the static drop 0.224% (VDD) and 0.136% (VSS),
and 41,744 logic cells are counted. The ``--record`` option wrote the top's figures to
``runs/signoff.csv``; they were taken out again, since the top has not passed.

The project's checks on the same layout pass: flat timing across the hierarchy with every
partition copy (setup +0.070 ns, hold +0.027 ns, both modes, three corners; flat_timing_4), the
scan shift through all twelve chains (21,087 flops; top_scan_4), the four-state reset check on
the routed netlists, and the top floorplan checks with their bad-input tests.
