Partition sign-off, run 1
=========================

We ran ``signoff run signoff/ncr_partition.toml`` on the database, GDS and netlist of
partition_route_3. It took 24 minutes, of which DRC took most, and ended:

.. code-block:: text

   SIGNOFF FAIL ncr_partition (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        13 of 13 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  macros       7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  crossings    2 of 2 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 92 s
   FAIL  electrical   16 of 19 items passed, 95 s
   FAIL  slack        29 of 30 items passed, 96 s
   PASS  corners      12 of 12 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  gatesim      20 of 20 items passed, 168 s
   PASS  rtl          6 of 6 items passed, 169 s
   PASS  exceptions   3 of 3 items passed, 177 s
   PASS  clocks       10 of 10 items passed, 177 s
   PASS  constrained  19 of 19 items passed, 177 s
   PASS  sdc          20 of 20 items passed, 180 s
   PASS  power        3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  ir           2 of 2 items passed, 407 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  lvs          10 of 10 items passed, 643 s
   PASS  drc          3 of 3 items passed, 1460 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

DRC, LVS, antennas, IR drop (0.12% on VDD, 0.10% on VSS), hold at every corner (worst 0.066 ns,
shift mode at fast) and port skew (0.165 ns at slow) pass. The structure check now passes,
because the current RTL reads ``scan_mode``. The figures give 33.2 mW on the sustained run,
29 cycles a slot and a latency of 6 cycles.

Misses
------

Each miss stands in ``signoff/pending``.

* ``slack``: setup at slow misses by 0.339 ns on 12 endpoints (1.621 ns in all), from
  ``stat_seed_issue$_SDFF_PN0_`` to ``u_seed_queue.candidate_select[62]``. This is the seed issue
  loop of partition_route_3. The flow read it at +0.023 ns with nominal RC, and sign-off
  extracts the slow corner with 1.12 times the capacitance. It needs a shorter candidate search
  in the RTL.
* ``electrical``, slew at slow in both modes: 11 pins are over. Three ``A_BM`` pins of
  ``gen_macro[1]`` reach 0.752 ns against the macro's 0.595 ns, the net of ``_28363_`` reaches
  2.64 ns against 2.51 ns at its driver and two loads, and five pins of ``gen_macro[2]`` and
  ``gen_macro[3]`` are over by 11 ps at most. The same pins pass at typical and fast. The flow repairs slew on
  nominal RC with no margin, so a slew margin in the repair after the tree and at global route
  should cover the max RC.
* ``electrical``, port buffers: 43 ports (``in_column``, ``cfg_stub_threshold[1]`` and others)
  meet logic with no buffer between. The flow inserts no port buffers, and repair only buffers
  ports whose fanout it splits. A ``buffer_ports`` step at placement is the likely fix.
* ``record``: ``runs/signoff.csv`` has no row for ``ncr_partition``, which takes a run with
  ``--record``. That was not run.

The scan shift simulation and the flat timing across the hierarchy were not run on this netlist.

Recorded run
------------

The same database was run again with ``--record`` (``build/signoff-partition-record``), which
wrote ``runs/signoff.csv``. Its figures equal run 1's (setup -0.339 ns, hold 0.066 ns, 33.2 mW).
It ended ``SIGNOFF FAIL`` only because the pending row for the record stood while the record now
passed, so that row is removed. With the remaining rows the partition stands at
``SIGNOFF OPEN``, with slack and electrical open.
