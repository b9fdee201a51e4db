Top sign-off, run 1
===================

The first whole ``signoff run`` on the top: ``signoff run signoff/ncr_top.toml -D
layout=build/ncr_top_a --out build/signoff-top-a`` on the database, GDS and netlist of
``top_route_5``, with the configuration of commit a12cdd5 and its layout folder made a
variable (committed in 8648a01, together with new feed points), beside the partition's own run
partition_signoff_2. Both modes, all three corners; it took 3 hours 6 minutes, DRC most of it.

Result
------

.. code-block:: text

   SIGNOFF FAIL ncr_top (not signed off): 25 passed; failed: antenna, ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        17 of 17 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  placement    3 of 3 items passed, 193 s
   FAIL  antenna      0 of 1 items passed, 216 s
   PASS  structure    7 of 7 items passed, 221 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 449 s
   FAIL  electrical   9 of 19 items passed, 453 s
   PASS  crossings    4 of 4 items passed, 469 s
   FAIL  slack        23 of 30 items passed, 473 s
   PASS  corners      12 of 12 items passed, 489 s
   PASS  macros       11 of 11 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 597 s
   PASS  power        5 of 5 items passed, 907 s
   ERROR ir           0 of 2 items passed, 918 s
   PASS  exceptions   3 of 3 items passed, 1078 s
   PASS  constrained  19 of 19 items passed, 1079 s
   FAIL  clocks       19 of 22 items passed, 1080 s
   PASS  sdc          22 of 22 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1207 s
   PASS  routing      6 of 6 items passed, 1376 s
   PASS  rtl          6 of 6 items passed, 1796 s
   PASS  lvs          11 of 11 items passed, 2355 s
   PASS  drc          3 of 3 items passed, 10130 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

What failed, and why
--------------------

``slack``
   Setup -1.573 ns at slow in func (149 of 23,611 endpoints, 47.98 ns in all), worst
   ``g_link[7].u_fifo/read_data[3]`` to ``read_count[1]``: the weak drivers on long routed nets
   that global-route repair at nominal wire capacitance had left (record ``top_route_5``).
   Hold -0.208 ns at slow, -0.159 ns at typ and -0.158 ns at fast (24, 26 and 84 endpoints),
   worst ``scan_in[4]`` to the ``scan_in[0]`` pin of partition 0, with the stub queue SRAMs'
   ``A_ADDR`` and ``A_DIN`` pins close behind: the partitions' and SRAMs' clock branches arrive
   0.5 to 0.65 ns late, because the tree was balanced on the platform's clock wire estimate.
   The flow's own extraction had read -0.939 ns and -0.299 ns.

``electrical``
   Load over 300 fF on 8 pins at slow (worst ``place26610/X``, 355.8 fF), and fanout 16 on the
   four root buffers of the stub queue's gated trees (``clkbuf_0_u_stub_queue/_0920_`` to
   ``_0923_``), against 8.

``clocks``
   ``link_clk`` port-register skew 0.710 ns at slow (13 of 265 port registers over 0.5 ns,
   worst ``g_link[10].u_fifo/data_sampled[7]``), and clock slew up to 387.7 ps at typ on 44
   register clock pins (worst ``u_axi_regs/write_data[19]``), against 150 ps: leaf nets of the
   ``s_axi_aclk`` and ``link_clk`` trees that reach registers up to 1.4 mm away through one
   ``sg13g2_buf_16``.

``antenna``
   Two nets over the ratio on Metal3 after one round of diodes at detailed routing:
   ``scan_enable_0_1370_out`` (463.7 against 200) and ``net26533`` (236.5).

``ir``
   Error: the feed points of the [power] table then included points on the partitions'
   TopMetal1 straps, which sign-off does not take as the top's wires ("lies on no wire of
   VDD"). With the feed points on the top's own straps (commit 8648a01), ``signoff run ... --only
   ir --out build/signoff-top-a-ir`` on the same layout passes: 0.220% drop (2.64 mV), against
   the specification's 2%.

Passed, among others: lock, design, bench, coverage, mutants (survivors as in
``mutants_2``), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, parasitics, corners, sdc, constrained, exceptions, power, LVS (partitions and SRAMs
as black boxes; the partition's own run passed), DRC (2 hours 49 minutes of the run's
3 hours; the deck's density rules were not checked, as sign-off notes), levels and goals.
``record`` errs because ``runs/signoff.csv`` has no row for the top, whose figures are recorded
with the first run that passes.

Figures of the run:

.. code-block:: text

   bench_dropped=0 synth_cells=45217 die_area_um2=1.5818e+07 core_area_um2=1.5754e+07
   cell_area_um2=1.3369e+06 wire_length_um=5.5313e+06 power_mw=191.55 period_ns=8.6956
   setup_slack_ns=-1.573 hold_slack_ns=-0.2079 timed_endpoints=47376

The fixes for the first three are in runs ``top_cts_6`` and ``top_route_7``; the clock spread
is still open (``top_cts_6``).
