Partition sign-off, run 4
=========================

``make -j2 signoff`` on commit 90c162e ran ``signoff run signoff/ncr_partition.toml --record``
on partition_route_8, the partition rebuilt with the leaf spread and the repeated diode rounds
(record partition_signoff_3). It took 33 minutes, DRC 33 of them beside the other checks, and
passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        30 of 30 items passed, 101 s
   PASS  clocks       10 of 10 items passed, 215 s
   PASS  power        3 of 3 items passed, 252 s
   PASS  mutants      2 of 2 items passed, 439 s
   PASS  routing      6 of 6 items passed, 474 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  lvs          10 of 10 items passed, 800 s
   PASS  drc          3 of 3 items passed, 1966 s
           note: density was not checked
   SIGNOFF PASS ncr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition_signoff_2 (partition_route_7)
     - partition_signoff_4 (partition_route_8)
   * - setup slack, slow (ns)
     - +0.434
     - +0.215
   * - hold slack, worst corner (ns)
     - +0.065
     - +0.063 (fast)
   * - clock slew, typ (ps)
     - under 150
     - 136.2
   * - port-register skew (ns)
     - 0.204
     - 0.196
   * - ``clk`` latency at slow (ns)
     - 1.500 (view)
     - 1.736
   * - cell area (um2)
     - 374,336
     - 370,562
   * - power on the workload (mW)
     - 34.75
     - 33.39
   * - IR drop (%)
     - 0.109
     - 0.138

The two mutant survivors are those of partition_signoff_2, listed with their reasons in
``runs/mutants_2.rst``. DRC ran without the deck's density rules, and the SRAMs are black boxes
to DRC and LVS, as the sign-off command notes.
