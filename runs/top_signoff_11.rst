Top sign-off, run 11 (timing checks on the second build's layout of 88bf135)
=============================================================================

The second clean build's clone, at 88bf135, ran the top's whole ECO stage from its
``route.odb`` (top_eco_9, ``runs/top_eco_8.rst``), then its final stage, GDS and views. Its
``route.odb`` has the MD5 357d411b39318a7926ef7bcf179840a4, the same as the second release
run's own ``route.odb`` (a clean clone of the same commit). ``signoff run
signoff/ncr_top.toml --only slack,clocks,electrical,parasitics -j 4`` then read that final
layout, from 08:11 UTC on 2026-12-23 (about 5 minutes), beside the second release run.

This is a partial run: the other checks were not run on this layout, it signs nothing off,
and its figures were not written to ``runs/signoff.csv``. It was run to know, before the
release run's own sign-off, whether the ECO stage of 88bf135 ends within the timing limits.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  slack        30 of 30 items passed, 151 s
           note: timed by the project's Liberty views as given, not flat: ncr_partition
   PASS  clocks       22 of 22 items passed, 312 s
   figures: period_ns=8.6956 setup_slack_ns=0.065119 hold_slack_ns=0.064941
   SIGNOFF PARTIAL ncr_top (not signed off): 4 passed; not run: (every other check)

.. list-table::
   :header-rows: 1

   * - figure
     - first release run's layout (top_signoff_10)
     - this layout
   * - setup slack, slow
     - -0.160 ns
     - +0.065 ns (``stub_ready`` to ``u_stub_queue/free_words[7]``); flow extraction +0.065 ns
   * - hold slack, fast
     - +0.074 ns
     - +0.065 ns (``u_sorter/data_sampled[65]`` to ``g_partition[2].list_entries[273]``); flow
       extraction +0.065 ns
   * - clock slew, typ
     - 164.2 ps at one pin
     - 111.4 ps (``g_link[1].u_fifo/data_sampled[17]``), 0 of 10,883 pins over 150 ps
   * - port register skew, slow
     - clk 0.460, link_clk 0.497, s_axi_aclk 0.381 ns
     - clk 0.477, link_clk 0.491, s_axi_aclk 0.382 ns (bounds 0.5, 0.5, 0.522 ns); the
       earliest link_clk register is again ``g_link[8].u_fifo/ready_register``, at 3.358 ns
       against a mean of 3.850 ns
   * - mean clock arrival at the port registers, slow
     -
     - clk 4.989, link_clk 3.850, s_axi_aclk 4.901 ns

The link_clk port register skew keeps 9 ps under its bound, and clk 23 ps; both stay listed
as weaknesses (README, Open items).
