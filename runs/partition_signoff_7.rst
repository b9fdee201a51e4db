Partition sign-off, run 7 (release 1.1 run)
===========================================

The release 1.1 run is one ``make -k -j2 signoff THREADS=8 TOP_THREADS=12``, started at 22:13
UTC on 2026-12-22 from a login shell in a clean clone of e6bd0e9 with an empty ``build/``. Its
partition is partition_route_11, the first layout of the repeatable flow (``runs/repeat_1.rst``).
The netlist is new (MD5 4f7ec727...), since synthesis now sorts the design after ``splitnets``,
and so is the placement, since the channel groups are now ordered by database id. The partition
build step took 1,152 s.

Flow (partition_route_11)
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ns)
     - hold slack (ns)
     - other
   * - placement
     - +0.174
     - +0.330
     - 22,253 cells, 335,956 um2
   * - clock tree
     - +0.174
     - +0.050
     - SRAM clock lead 0.793 ns slow, 0.375 ns fast
   * - global route (calibrated RC)
     - +0.385
     - +0.059
     -
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets
   * - final (extraction, slow and fast)
     - +0.022
     - +0.063
     - equal to sign-off's to the picosecond

The global route's estimate read setup 0.36 ns higher than the extraction of the routed
layout, where it read 0.21 ns high on partition_route_10 (+0.411 against +0.198 ns). The worst path ends
at an SRAM data input (``u_write_queue.entry_event[14]`` to ``gen_macro[3]`` ``A_DIN[43]``).
The margin is thin but positive, and nothing in the flow repairs setup after global routing.

Sign-off (partition_signoff_7)
------------------------------

The whole ``signoff run --record`` of the step ended in SIGNOFF PASS after 795 s, 28 checks
passed (lock, frozen, rebuilt, levels, faults and record not applicable at this level):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 82 s
   PASS  clocks       10 of 10 items passed, 162 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  ir           2 of 2 items passed, 274 s
   PASS  lvs          10 of 10 items passed, 358 s
   PASS  drc          3 of 3 items passed, 791 s
           note: density was not checked
   figures: bench_slot_cycles=29 bench_stub_latency_cycles=6 synth_cells=18226 die_area_um2=1.7794e+06 ... power_mw=33.238 period_ns=8.6956 setup_slack_ns=0.022069 hold_slack_ns=0.063091
   SIGNOFF PASS ncr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (partition_signoff_5)
     - release 1.1 (partition_signoff_7)
   * - setup slack, slow
     - +0.298 ns
     - +0.022 ns
   * - hold slack, fast
     - +0.052 ns
     - +0.063 ns
   * - clock slew, typ
     - 91.4 ps
     - 102.1 ps
   * - port register skew, slow
     - 0.225 ns
     - 0.163 ns
   * - static IR drop, VDD and VSS
     - 0.108%, 0.091%
     - 0.234%, 0.105%
   * - power, sustained workload
     - 33.47 mW
     - 33.24 mW
   * - cells, buffers and ties aside
     - 15,949
     - 15,930
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

The project's partition steps of the same run passed: the floorplan check with its negative
test (5 s) and scan shift through both chains of the final netlist (19 s).

The second clean build (``runs/repeat_1.rst``) gave this partition byte for byte, synthesized
netlist, every stage database, DEF, final netlist, GDS and the four views.

The partition's layout pictures in ``runs/`` (``ncr_partition_place.png`` and
``ncr_partition_route.png``) are this run's, written by its build step.

Resumed run and release bars
----------------------------

The release run was stopped by the end of its session during the top's third ECO round. It
resumed at 02:13 UTC on 2026-12-23 in the same clone, checked out at commit a2fe219, whose
changes touch only the top's ECO and final stages (``flow/top_port_reference.tcl``, review F35),
with the same ``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` from a login shell. Every
partition stage's content key was unchanged, so no partition stage ran again; the sign-off
steps did. The partition's whole run passed again in 901 s with the same figures, line for line
(setup +0.022069 ns, hold +0.063091 ns, power 33.238 mW), and its floorplan check and scan shift
passed again.

``make handoff-partition`` then wrote the partition's hand-off views from this layout, and
``signoff run signoff/ncr_partition.toml --release -j 8 --out build/signoff-partition-release``
ran on it from 02:32 to 02:38 UTC (partition_release_2):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 297 s
   PASS  lvs          10 of 10 items passed, 316 s
   PASS  drc          3 of 3 items passed, 331 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncr_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The command did not run the kit's extra DRC rules at this size, and did not check density, as
its notes say; both stand as in release 1.0. ``lock`` is not applicable in a clone that has no
locked copy beside it.

Second release run (88bf135)
----------------------------

The second release run, a clean clone of 88bf135 with an empty ``build/``, started ``make -k
-j2 signoff THREADS=8 TOP_THREADS=12`` from a login shell at 05:54 UTC on 2026-12-23. Its
partition stages equal the first release run's byte for byte (``runs/repeat_1.rst``), so this
is the same partition layout. Its whole partition sign-off passed (793 s), with the floorplan
check and scan shift. The session then ended during the top's detailed routing; the run
resumed at 07:22 UTC with the same command, and the partition's sign-off steps ran again and
passed again with the same figures (setup +0.022069 ns, hold +0.063091 ns, power 33.238 mW;
07:22 to 07:40).

``make handoff-partition`` then wrote the partition's views in that clone, and ``signoff run
signoff/ncr_partition.toml --release -j 8 --out build/signoff-partition-release`` ran from
08:10 to 08:15 UTC (partition_release_3): SIGNOFF PASS, 29 passed, record 16 of 16, not
applicable lock, frozen, rebuilt, levels and faults; the same notes as partition_release_2 (the
kit's extra DRC rules not run at this size, density not checked, the SRAMs checked as black
boxes). ``lock`` cannot be compared in a clone with no locked copy beside it; ``signoff run
--only lock`` passed on both levels in the working checkout, whose locked limits are those of
88bf135.

Release 1.3 release run (5aab0a4)
---------------------------------

Release 1.3 keeps this partition. The release run of release 1.3 (``runs/top_route_15.rst``), a
clean clone of 5aab0a4 with an empty ``build/`` started at 00:19 UTC on 2026-12-25 on a
replaced build machine, built the partition again from RTL in 18 minutes. Its synthesized
netlist, final netlist and GDS equal release 1.1's byte for byte (4f7ec727..., c8b2589e...,
81a58231...). The run's partition sign-off step passed in 858 s (SIGNOFF PASS, 28 passed), with
the figures above to the last digit (setup +0.022069 ns, hold +0.063091 ns, power 33.238 mW,
15,930 cells), and the partition's floorplan checks and scan shift passed. When the run resumed
at d0ddbc1 from the top's ECO stage, the step passed again (847 s, the same figures).

``make handoff-partition`` then wrote the partition's views in that clone, and ``signoff run
signoff/ncr_partition.toml --release -j 4 --out build/signoff-partition-release`` ran from about
04:27 to 04:39 UTC (partition_release_4), beside the top's ECO stage: SIGNOFF PASS, 29 passed,
record 16 of 16, not applicable lock, frozen, rebuilt, levels and faults. Its notes are those of
partition_release_3: the kit's extra DRC rules were not run at this size, density was not
checked, and the SRAMs were checked as black boxes. Mutant survivors 24 and 99 are those of
``runs/mutants_2.rst``.
