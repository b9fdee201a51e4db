Partition sign-off, run 6 (rebuild of the release commit on a replaced machine)
===============================================================================

The build machine of the release run was replaced, and its ``build/`` folder with it, before
the top's ``signoff run --release`` could run on that run's layout. A clean clone of commit
f443863, whose flow files equal fa20706's (the commits after fa20706 change records and
documents only), was therefore built again from an empty ``build/`` on the new machine (15
cores, 47 GB) on 2026-12-22, by ``make -k -j2 build/signoff-steps/partition-build
build/signoff-steps/top-build THREADS=8 TOP_THREADS=12`` from 10:30 UTC, beside one CI run.
Its partition is partition_route_10. Its synthesized netlist equals the release run's (MD5
7ad72a95...), but its placement does not, and every later stage differs from
partition_route_9: ``runs/synthesis_3.rst`` shows why (global placement does not repeat at 8
threads). This run is a second layout of the same commit, not a repeat of the first.

Flow (partition_route_10)
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ns)
     - hold slack (ns)
     - other
   * - placement
     - +0.157
     - +0.382
     - 22,277 cells, 335,417 um2 (partition_route_9: 22,329 cells, +0.139 ns)
   * - clock tree
     - +0.058
     - +0.050
     - SRAM clock lead 0.775 ns slow, 0.365 ns fast
   * - global route (calibrated RC)
     - +0.411
     - +0.052
     -
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets
   * - final, flow extraction at slow and fast scale
     - +0.198 (slow)
     - +0.073 (fast)
     -

The partition build step took 23 minutes (synthesis at 10:30, views written at 10:53).

Sign-off
--------

``signoff run signoff/ncr_partition.toml --record -j 4`` (the ``partition-signoff`` step of
``mk/signoff.mk``, run beside the top's flow) took 24 minutes (1,466 s) and passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 325 s
   PASS  clocks       10 of 10 items passed, 391 s
   PASS  lvs          10 of 10 items passed, 510 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  gatesim      20 of 20 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1464 s
   SIGNOFF PASS ncr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_slot_cycles=29 bench_stub_latency_cycles=6 synth_cells=18231 die_area_um2=1.7794e+06 core_area_um2=1.7449e+06 cell_area_um2=3.675e+05 wire_length_um=1.6141e+06 power_mw=33.226 period_ns=8.6956 setup_slack_ns=0.19822 hold_slack_ns=0.07271 timed_endpoints=11488 exceptions=2 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - figure
     - release run's layout (partition_signoff_5)
     - this rebuild (partition_signoff_6)
   * - setup slack, slow
     - +0.298 ns
     - +0.198 ns (flow +0.198 ns)
   * - hold slack, worst corner
     - +0.052 ns (fast)
     - +0.073 ns (fast)
   * - power, sustained workload
     - 33.47 mW
     - 33.23 mW
   * - static IR drop, VDD and VSS
     - 0.108%, 0.091%
     - 0.1375%, 0.0874%
   * - clock slew, typ
     - 91.4 ps
     - 115.8 ps
   * - port register skew, slow
     - 0.225 ns
     - 0.190 ns
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 24 and 99)
   * - cell area
     - 369,007 um2
     - 367,501 um2

The flow's final extraction read sign-off's setup and hold slack to the picosecond on this
layout (+0.198 and +0.073 ns), as the RC fit of review F32 intends. The run recorded its
figures in the clone's ``runs/signoff.csv``; the committed ``runs/signoff.csv`` keeps the
release run's.

Release bars
------------

``signoff run signoff/ncr_partition.toml --release -j 4`` on the same layout, in the same
clone, took 13 minutes and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 727 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 799 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the run with the figures that the whole run above had just
recorded. The top's run on this rebuild is in ``runs/top_signoff_9.rst``.
