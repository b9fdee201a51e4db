Top route 16 (release 1.4, release run)
=======================================

This is the release run of release 1.4: a clean clone of eb8e481 at ``/var/cache/ncr-rel14/ncr``
with an empty ``build/``, started with an empty HOME at 13:29 UTC on 2026-12-25 by ``make -k
-j2 signoff THREADS=8 TOP_THREADS=12`` on the 15-core build machine of top_route_15. The flow
and settings equal those of f59b557, which top_route_15 used, and the RTL differs from it in the
link FIFO and the aligner alone (``runs/repairs_2.rst``).

Partition
---------

The partition was built from RTL in 18 minutes and equals release 1.1's byte for byte:

.. code-block:: text

   c8b2589e1546d50a4037fbd7be02ffad  build/ncr_partition/final.v
   81a5823151797f14b5d1edfd166a2e14  build/ncr_partition/final.gds
   4f7ec72773ff45f984bea580bc58813b  build/ncr_partition/synth.v

Its sign-off step passed (``partition-signoff PASS 707 28 passed``) with the figures of
partition_signoff_7: setup +0.022069 ns, hold +0.063091 ns, 33.238 mW. The partition-check and
partition-scan-sim steps passed.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3 (top_route_15)
     - release 1.4 (this run)
   * - synthesized cells
     - 50,554
     - 51,778
   * - placed cells, setup at placement
     - 66,603, +0.056 ns
     - 67,510, -0.008 ns
   * - clock tree: setup slow, hold slow / fast
     - -0.087 ns, +0.003 / -0.002 ns
     - -0.391 ns, -3.006 / -1.309 ns
   * - global route: setup slow, hold slow / fast, overflow
     - +0.005 ns, -0.128 / -0.124 ns, 35
     - -0.071 ns, -0.154 / -0.135 ns, 82 (Metal3 17, Metal5 65)

The worst path at placement is the one of release 1.3, from the core reset register through
the aligner's ready into the FIFO's ``read_verdict`` (``g_link[9]``, 64 ps worse, since the
head's verdict now also takes the withdrawal of a marked word). The next is the new
``head_mark`` register behind the same ready (+0.069 ns).

The clock tree stage moved 32 crossbar clock gates later (24 in release 1.3), ten rounds
without settling in both runs. Its hold repair met the same scan paths as release 1.3's, from
the link FIFOs' synchronizers into the crossbar head slices behind gates moved about 5 ns late
(-4.491 ns against -4.569 ns), but it stopped with RSZ-0064 after 646 hold buffers at
-2.842 ns, where release 1.3's inserted 2,340 and met the margin. The global-route stage's
repair brought hold back to -0.154 ns. Why the tree stage's repair stopped early was not
traced.

.. code-block:: text

   0 |  0 |   0 | 0 | +0.0% | -4.491 | -867.684 | u_crossbar/g_head[9].u_head.spare_data[6]$_DFF_P_/SCD
   final | 0 | 646 | 0 | +0.5% | -2.842 | -94.086 | u_crossbar/g_head[9].u_head.spare_data[6]$_DFF_P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

At global route the worst setup path ends at the read pointer of ``g_link[5].u_fifo``
(-0.071 ns), behind the same ready, and the worst hold paths at the crossbar head slices' scan
inputs.

Detailed route
--------------

Detailed routing took from 14:28 to 16:22 UTC. The first route fell from 36,076 violations
after its first pass to 0 after its 20th. The antenna step found 55 nets, then 7 after the
first repair and reroute (2,157 violations, 0 after 7 passes), and 1 after the second (196,
0 after 4 passes), as in release 1.3 (46, 7 and 1).

ECO stage
---------

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.983, hold_slow_ns -0.281, wns_fast_ns 2.378, hold_fast_ns -0.134, tns_ns -25.730
   estimated after the repair: wns_slow_ns 0.111, hold_slow_ns 0.135, wns_fast_ns 2.378, hold_fast_ns 0.050, tns_ns 0.000
   ECO: 412 cells new, resized or moved, 1079 cells with pins on other nets, 0 wires with an extended point, 2543 nets routed again

The extraction before the first round reads -0.983 ns, against -0.620 ns in release 1.3. The
worst paths are those of release 1.3, into the verdict registers of ``g_link[0].u_fifo``
(entry word through the judge multiplexer and the range verdict, -0.950 ns) and into its
``read_verdict`` behind the aligner's ready (-0.983 ns). The round's repair estimated +0.111
ns setup and +0.050 ns hold at fast, with 66 hold buffers (release 1.3: 175) and 412 cells
changed (368).

The round's detailed routing fell from 19,501 violations after its first pass to 7,348, 6,286,
4,997 and 4,741 after the next four (15, 11, 12, 23 and 20 minutes), mostly on one thread from
the fourth pass on. Its sixth pass stood at 50% with 4,727 violations at 18:41 UTC. Release
1.3's same round, at the same hold margin, stood at 822 after its fourth pass and ended clean
after its 18th, with passes 4 to 16 on one thread over ``g_link[5].u_fifo``. Where this round's
violations lie was not read. The fifth pass's count by layer:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4741.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      811      0    112      0     91      0     27
   Short             2386      2    905      1    245      1    160

Not run
-------

The run stopped with the session, in the ECO stage, and was not resumed. Its RTL lacks the
second repair of release 1.4 (``runs/repairs_3.rst``), which changes the link FIFO and the
aligner again, so release 1.4 was laid out anew from 225ee0a (``runs/top_route_17.rst``).
The later ECO rounds, the fix round, the final stage and every step after it have no figures
on this layout.
