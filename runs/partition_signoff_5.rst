Partition sign-off, run 5 (release run of fa20706)
================================================

A clean clone of commit fa20706, with ``build/`` linked to an empty folder, ran
``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` (started 02:01 UTC on 2026-12-22). Its
partition steps built the partition from the RTL (partition_route_9) and signed it off. That
commit makes synthesis independent of Yosys's on-disk Liberty cache (``runs/synthesis_2.rst``)
and gives the partition's global route, final extraction and views the wire RC fitted to
sign-off's extraction, with the kit's via resistance and sign-off's per-corner capacitance
scale (review F32).

Flow (partition_route_9)
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ns)
     - hold slack (ns)
     - other
   * - placement
     - +0.139
     - +0.380
     - 22,329 cells, 336,234 um2
   * - clock tree
     - +0.033
     - +0.050
     - SRAM clock lead 0.803 ns slow, 0.380 ns fast
   * - global route (calibrated RC)
     - +0.401
     - +0.055
     - overflow 0; before repair -0.33 ns, after +0.359 ns in the repair's own report
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets
   * - final, flow extraction at slow and fast scale
     - +0.308 (slow)
     - +0.052 (fast)
     - worst setup into an SRAM input; the eta inputs into the dead-row select at +0.428 ns

The partition build step (synthesis to GDS, views and pictures) took 39 minutes.

Sign-off
--------

``signoff run signoff/ncr_partition.toml --record`` took 26 minutes (1,562 s), DRC 26 of them
beside the other checks, and passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 83 s
   PASS  clocks       10 of 10 items passed, 172 s
   PASS  power        3 of 3 items passed, 177 s
   PASS  routing      6 of 6 items passed, 383 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  lvs          10 of 10 items passed, 587 s
   PASS  drc          3 of 3 items passed, 1556 s
           note: density was not checked
   SIGNOFF PASS ncr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition_signoff_4 (partition_route_8)
     - partition_signoff_5 (partition_route_9)
   * - setup slack, slow (ns)
     - +0.215 (flow final +0.550)
     - +0.298 (flow final +0.308)
   * - hold slack, worst corner (ns)
     - +0.063 (fast)
     - +0.052 (fast)
   * - clock slew, typ (ps)
     - 136.2
     - 91.4
   * - port-register skew, slow (ns)
     - 0.196
     - 0.225 (at most 0.5)
   * - cell area (um2)
     - 370,562
     - 369,007
   * - power on the workload (mW)
     - 33.39
     - 33.47
   * - IR drop, VDD and VSS (%)
     - 0.138
     - 0.108 and 0.091
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 24 and 99)

The flow's final extraction now reads sign-off's setup slack within 10 ps (+0.308 against
+0.298 ns), where it read 0.335 ns high on partition_route_8 and 0.462 ns high on the failing
rebuild of 0fd15f2. The project's partition steps of the same run, floorplan checks with their
failing-input tests and the scan shift through both chains, passed.

Release bars
------------

``signoff run signoff/ncr_partition.toml --release -j 4`` on the same layout, in the same
clone (commit e506ca6, whose flow files equal fa20706's), took 16 minutes and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 903 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 954 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` the command leaves out the kit's extra DRC rules on a layout of over
10,000 cells, as its note says; the whole run above (without ``--release``) ran them and
passed. The record check compared the run's figures with ``runs/signoff.csv`` and passed.
