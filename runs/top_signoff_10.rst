Top sign-off, run 10 (release 1.1 run, first layout)
=====================================================

The release 1.1 run (``runs/partition_signoff_7.rst``, ``runs/repeat_1.rst``) resumed at
02:13 UTC on 2026-12-23 in its clone, checked out at a2fe219, and built the top's ECO stage
again from ``route.odb`` (``runs/top_eco_8.rst``), then its final stage, GDS, views and
picture; the top's build step ended after 108.6 minutes. ``signoff run signoff/ncr_top.toml
--record`` then ran on that layout from 04:02 to 05:16 UTC (74 minutes), beside the project's
top steps. The clone's ``runs/signoff.csv`` held the partition's rows of the same run, written
by its partition sign-off step, so the summary names the commit ``a2fe219+wip``.

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 192 s
           fail setup/func/slow_1p08V_125C: -0.15954 ns (at least 0), stub_ready to u_stub_queue/head_valid$_SDFF_PN0_/D; 9 of 23610 endpoints miss, by 0.3507 ns in all
   FAIL  clocks       20 of 22 items passed, 455 s
           fail slew/func/typ_1p20V_25C: 164.21 ps (at most 150), u_sorter/g_partition[3].done_queue[52]$_DFFE_PP_/CLK; 1 of 10883 pins over
           fail slew/shift/typ_1p20V_25C: 164.21 ps (at most 150), u_sorter/g_partition[3].done_queue[52]$_DFFE_PP_/CLK; 1 of 10883 pins over
   PASS  routing      6 of 6 items passed, 768 s
   PASS  ir           2 of 2 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1131 s
   PASS  lvs          11 of 11 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 4438 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped=0 synth_cells=45101 die_area_um2=1.5818e+07 core_area_um2=1.5754e+07 cell_area_um2=1.398e+06 wire_length_um=5.764e+06 power_mw=187.77 period_ns=8.6956 setup_slack_ns=-0.15954 hold_slack_ns=0.074163 timed_endpoints=47374 exceptions=12 excepted_endpoints=1392 max_delays_ns=48.317
   SIGNOFF FAIL ncr_top (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, faults, record

Since the level did not pass, the step put the top's earlier rows (release 1.0) back into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top_signoff_8)
     - this layout
   * - setup slack, slow
     - +0.107 ns
     - -0.160 ns (flow extraction -0.164 ns)
   * - hold slack, fast
     - +0.042 ns
     - +0.074 ns (flow extraction +0.074 ns)
   * - clock slew, typ
     - 93.1 ps
     - 164.2 ps at one pin, the rest within 150 ps
   * - port register skew, slow
     - clk 0.396, link_clk 0.405, s_axi_aclk 0.460 ns
     - clk 0.460, link_clk 0.497, s_axi_aclk 0.381 ns (bounds 0.5, 0.5, 0.522 ns)
   * - static IR drop
     - 0.2525% (VDD), 0.1328% (VSS)
     - 0.2615% (VDD), 0.1623% (VSS)
   * - power, sustained workload
     - 188.31 mW
     - 187.77 mW
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The project's top steps of the same run passed: the top's floorplan checks on the placed top
with their negative tests (0.3 minutes), scan shift through all twelve chains of the final
netlists (16.4 minutes), the four-state check of the final netlists (1.6 minutes) and flat
timing across the partitions' edges (9.9 minutes, worst setup 21.173 ns and hold 0.061 ns on
the crossings it reads). ``make signoff`` ended ``FAIL, 1 of 10 steps did not pass`` after 192
minutes from the resume.

The two misses and their fixes in the ECO stage are in ``runs/top_eco_8.rst``. ``make handoff``
and the top's ``signoff run --release`` were not run on this layout, since it is not signed
off. The link_clk port register skew, 0.497 ns against 0.5 ns, has 3 ps left, on an early
register (``g_link[8].u_fifo/ready_register``). The ECO stage's new clock buffers make a few
registers later, which raises the mean and so that register's lead: a gate of 64 registers
moved 0.1 ns among the top's 10,883 flops raises the mean by about 0.6 ps. This margin is
listed as a weakness (README, Open items).
