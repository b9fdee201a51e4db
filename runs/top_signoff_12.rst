Top sign-off, run 12 (release 1.1, second release run)
=======================================================

The second release run is a clean clone of 88bf135 at ``/var/cache/ncr-release3/ncr`` with an
empty ``build/``, run from a login shell with ``make -k -j2 signoff THREADS=8 TOP_THREADS=12``.
It started at 05:54 UTC on 2026-12-23; the end of that session stopped it in the top's detailed
routing, and it resumed at 07:22 UTC with the same command in the same clone, from the top's
detailed routing (its last finished stage was the global route). The partition's sign-off steps
ran again on the resume (``runs/partition_signoff_7.rst``, section Second release run). The
top's build step (detailed route, the three ECO rounds, final stage, GDS, views and picture)
ended at 09:09 UTC, after 107.3 minutes. Every stage of both levels equals the second build's
byte for byte (``runs/repeat_1.rst``, 25 files).

``signoff run signoff/ncr_top.toml --record`` then ran on that layout from 09:09 to 10:13 UTC
(63.8 minutes), beside the project's top steps. The clone's ``runs/signoff.csv`` held the
partition's rows of the same run, written by its partition sign-off step, so the summary names
the commit ``88bf135+wip``; the level passed, so the step wrote the top's rows of this run into
``runs/signoff.csv``, which is committed from this run.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 122 s
   PASS  clocks       22 of 22 items passed, 271 s
   PASS  power        5 of 5 items passed, 418 s
           note: each ncr_partition counts with the 33.24 mW of its own run
   PASS  routing      6 of 6 items passed, 464 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  lvs          11 of 11 items passed, 781 s
   PASS  drc          3 of 3 items passed, 3822 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped=0 synth_cells=45101 die_area_um2=1.5818e+07 core_area_um2=1.5754e+07 cell_area_um2=1.3982e+06 wire_length_um=5.7671e+06 power_mw=187.82 period_ns=8.6956 setup_slack_ns=0.065119 hold_slack_ns=0.064941 timed_endpoints=47374 exceptions=12 excepted_endpoints=1392 max_delays_ns=48.317
   SIGNOFF PASS ncr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Every other check (design, size, bench, placement, structure, antenna, parasitics, electrical,
corners, crossings, grid, equiv, macros, gatesim, constrained, exceptions, sdc, coverage, rtl)
passed as well. ``lock`` is not applicable in a clone with no locked copy beside it; ``signoff
run --only lock`` passed on both levels in the working checkout, whose locked limits are
88bf135's. The antenna check does not see the partitions' inputs (their abstract has no
antenna figures); the top places a diode beside each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top_signoff_8)
     - first release 1.1 layout (top_signoff_10)
     - this run
   * - setup slack, slow
     - +0.107 ns
     - -0.160 ns
     - +0.065 ns (``stub_ready`` to ``u_stub_queue/free_words[7]``; flow extraction +0.065 ns)
   * - hold slack, fast / typ / slow
     - +0.042 / +0.100 / +0.248 ns
     - +0.074 ns fast
     - +0.065 / +0.180 / +0.219 ns (flow extraction +0.065 ns fast)
   * - clock slew, typ
     - 93.1 ps
     - 164.2 ps at one pin
     - 111.4 ps, 0 of 10,883 pins over 150 ps
   * - port register skew, slow
     - clk 0.396, link_clk 0.405, s_axi_aclk 0.460 ns
     - clk 0.460, link_clk 0.497, s_axi_aclk 0.381 ns
     - clk 0.477, link_clk 0.491, s_axi_aclk 0.382 ns (bounds 0.5, 0.5, 0.522 ns)
   * - static IR drop
     - 0.2525% (VDD), 0.1328% (VSS)
     - 0.2615% (VDD), 0.1623% (VSS)
     - 0.2616% (VDD, 3.14 mV), 0.1623% (VSS, 1.95 mV)
   * - power, sustained workload, typ
     - 188.31 mW
     - 187.77 mW
     - 187.82 mW (SRAM macros and partitions 137.23, clock 29.49 mW)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 7, 21, 106, 107)
   * - line and branch coverage
     - passes
     - passes
     - 684 of 684 lines, 314 of 315 branches
   * - DRC
     - clean
     - clean (4,438 s)
     - clean, 862 KLayout rules, density not checked (3,822 s)

The project's top steps of the same ``make signoff`` passed:

.. code-block:: text

   top-check            PASS          0.1
   top-scan-sim         PASS          8.4   SCAN PASS 12 chains, 21087 flip-flops; the cut chain fails, as it must
   xcheck-netlist       PASS          0.9   PASS on the design; the netlist whose stub-port valid register holds its own output fails
   flat-timing          PASS          8.9   FLAT worst setup 21.186 ns, hold 0.056 ns
   make signoff: PASS

The top's floorplan checks on the placed top failed on each of their bad settings, as they
must. Flat timing ran in both modes at three corners, with every partition copy's own
extraction, and passed in all six sessions. Each session prints one worst line over all of its
paths, and only the line above was kept, from a ``shift`` session (corner not recorded).
``make signoff`` ended ``make signoff: PASS`` after 180 minutes from the resume (its summary
counts from the resume at 07:22 UTC; with the first part, 05:54 to the end of that session,
the run took about 4 h 20 min of machine time).

The link_clk port register skew keeps 9 ps under its bound (``g_link[8].u_fifo/ready_register``
at 3.358 ns against a mean of 3.850 ns) and clk 23 ps; both are listed as weaknesses.

Release bars (top_release_1)
----------------------------

``make handoff`` then wrote the hand-off folders of both levels in the same clone (10:35 UTC,
15 s), and ``signoff run signoff/ncr_top.toml --release -j 8 --out build/signoff-top-release``
ran on this run's own layout from 10:35 to 10:49 UTC (top_release_1): SIGNOFF PASS, 30 passed,
record 16 of 16 (the figures of this run against ``runs/signoff.csv``). The command did not run
the kit's extra DRC rules at this size and did not check density, as in the whole run above.
The partition's release run on the same clone is partition_release_3
(``runs/partition_signoff_7.rst``). The clone, its ``build/`` and the command's reports were
on a build machine that has since been replaced; the figures here were copied from the reports
while they existed, and the hashes of the layouts are in ``runs/repeat_1.rst``.
