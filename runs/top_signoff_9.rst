Top sign-off, run 9 (release bars on a rebuild of the release commit)
=====================================================================

The release run of fa20706 (``runs/top_signoff_8.rst``) passed ``make signoff``, but the top's
``signoff run --release`` could not follow it in that session, and the build machine, with
that run's databases, was replaced before the next. The top was therefore built again, on the
new machine, from a clean clone of f443863 (flow files equal to fa20706's) with an empty
``build/``, on the partition of ``runs/partition_signoff_6.rst`` (partition_route_10), and
``signoff run --release`` ran on that layout. Since neither synthesis of the partition nor
global placement repeats (``runs/synthesis_3.rst``, review F33), this is a second layout of the
same commit, not the release run's: the top's netlist is the same (MD5 20610f50...), its
placement and everything after it are not.

Flow (top_route_11, top_eco_7)
------------------------------

``make -k -j2 build/signoff-steps/partition-build build/signoff-steps/top-build THREADS=8
TOP_THREADS=12``, started 10:30 UTC on 2026-12-22; the top's build step ran from 10:53 to 13:59
(186 minutes), with the partition's whole sign-off and its ``--release`` run beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup slack, slow (ns)
     - hold slack, fast (ns)
     - release run (top_signoff_8), setup and hold
     - notes
   * - placement
     - 10:58
     - +0.067
     - +0.195 (slow)
     - +0.060, +0.195
     - 59,895 cells, 1,128,212 um2
   * - clock tree
     - 11:13
     - -0.244
     - +0.038
     - -0.084, +0.044
     - partition view latency 1.604 ns slow, 0.746 ns fast
   * - global route
     - 11:31
     - +0.033
     - -0.080
     - +0.032, -0.056
     - overflow 21 (12 in the release run), 1,572 diodes beside the partitions' pins
   * - detailed route
     - 12:27
     -
     -
     -
     - 0 violations, 0 antenna nets
   * - ECO round 1
     - 13:03
     - -0.391 extracted, +0.058 estimated after repair
     - -0.080 extracted, +0.120 estimated
     - -0.264 extracted
     - 1,686 cells new, resized or moved, 10,119 nets routed again
   * - ECO round 2
     - 13:34
     - -0.228 extracted, +0.009 estimated
     - +0.025 extracted, +0.120 estimated
     - +0.045, +0.043 extracted
     - 52 cells, 311 nets routed again
   * - ECO round 3
     - 13:55
     - +0.063 extracted, +0.021 estimated
     - +0.049 extracted, +0.120 estimated
     - +0.041, +0.044 extracted
     - 11 cells, 86 nets routed again; 0 route violations, 0 antenna nets
   * - final (flow extraction)
     - 13:56
     - +0.049
     - +0.049
     - +0.028, +0.042
     - GDS and views 13:59

Release bars
------------

``signoff run signoff/ncr_top.toml --release -j 8 --out build/signoff-top-release`` started at
14:16 on that layout, in the same clone, with the clone's ``runs/signoff.csv`` holding the
release run's top figures (top_signoff_8) and the rebuilt partition's (partition_signoff_6).
It ran every check and ended at 14:42 (27 minutes) in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 262 s
   PASS  clocks       22 of 22 items passed, 565 s
   PASS  power        5 of 5 items passed, 568 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  lvs          11 of 11 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1589 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dropped=0 synth_cells=45217 die_area_um2=1.5818e+07 core_area_um2=1.5754e+07 cell_area_um2=1.3719e+06 wire_length_um=5.6362e+06 power_mw=186.32 period_ns=8.6956 setup_slack_ns=0.048955 hold_slack_ns=0.048964 timed_endpoints=47376 exceptions=12 excepted_endpoints=1392 max_delays_ns=48.317
   SIGNOFF PASS ncr_top: 31 passed; not applicable: frozen, rebuilt, faults

Every other check (lock, design, size, bench, structure, antenna, placement, parasitics,
electrical, grid, corners, crossings, equiv, macros, coverage, gatesim, exceptions,
constrained, sdc, rtl) passed too. The levels check read the rebuilt partition's whole run
(partition_signoff_6). The record check compared this layout's figures with the release run's
in ``runs/signoff.csv`` and found each within its bound (slack within 2% of the period, 0.174
ns; power 186.32 against 188.31 mW, within 3.77). With ``--release`` the command leaves out the
kit's extra DRC rules on a layout of over 10,000 cells, as its note says; the release run's
whole run (top_signoff_8) ran them on its own layout and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release run's layout (top_signoff_8)
     - this rebuild (top_signoff_9)
   * - setup slack, slow
     - +0.107 ns
     - +0.049 ns (flow +0.049 ns)
   * - hold slack, fast, typ, slow
     - +0.042, +0.100, +0.248 ns
     - +0.049, +0.166, +0.146 ns
   * - port register skew, slow: clk, link_clk, s_axi_aclk
     - 0.396, 0.405, 0.460 ns
     - 0.452, 0.444, 0.443 ns (at most 0.5, 0.5, 0.522)
   * - clock slew, typ
     - 93.1 ps
     - 122.8 ps
   * - static IR drop, VDD and VSS
     - 0.2525%, 0.1328%
     - 0.2413%, 0.1373%
   * - power, sustained workload
     - 188.31 mW
     - 186.32 mW (each partition at 33.23 mW)
   * - cells, buffers and ties aside; placed
     - 41,744 (top_signoff_3's count; the netlist is the same)
     - 41,744; 72,347 placed, 105,540 over all levels
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 7, 21, 106, 107)
   * - DRC
     - clean, the kit's extra rules included (8,672 s)
     - clean, without the kit's extra rules (1,589 s)

Abstract read back
------------------

On this layout, ``flow/handoff_abstract.py`` wrote the hand-off abstract and
``flow/handoff_readback.tcl`` (now a step of ``make handoff``) read it back in OpenROAD:

.. code-block:: text

   handoff_readback: PASS, ncr_top (5624.64 x 2812.32 um), 622 pins, obstructions by layer: OVERLAP 2 LOCKED 2 LOCKED1 2 LOCKED2 2 GatPoly 2 Metal1 2 Metal2 2 Metal3 2 Metal4 2 Metal5 2 TopMetal1 2
   handoff_readback: PASS, ncr_partition (1574.4 x 1130.22 um), 399 pins, obstructions by layer: Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 1 TopMetal1 1

On the flow's own view of the top, which the hand-off cuts, the same check fails:

.. code-block:: text

   handoff_readback: FAIL, ncr_top (5624.64 x 2812.32 um): 1 obstructions lie on TopMetal2; 0 OVERLAP rectangles, where the outline needs 2

What this run stands for
------------------------

The release bars pass on a layout of release 1.0's commit, rebuilt from committed files on
another machine. They did not run on the release run's own layout, whose databases went with
the replaced machine. The two layouts share the RTL, the flow and the top's netlist; the
partition's netlist is the same too, and placement onward differs (review F33).
