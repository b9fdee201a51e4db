Top route 18 (release 1.4, release run)
=======================================

This is the release run of release 1.4: a clean clone of 7080a22 at ``/var/cache/ncr-rel14c/ncr``
with an empty ``build/``, started with an empty HOME at 20:16 UTC on 2026-12-25 by ``make -k -j2
signoff THREADS=8 TOP_THREADS=12`` on the 15-core build machine of top_route_16. The flow and
settings equal those of f59b557 (release 1.3's release run). The RTL differs from release 1.3's
in the link FIFO and the aligner alone (``runs/repairs_2.rst``, ``runs/repairs_3.rst``). For
its first 53 minutes it shared the machine with the detailed routing of top_route_17, which
ran at lower priority, and with short RTL checks.

The run ended in the first ECO round (section End); this record gives the stages it finished.

Partition
---------

The partition was built from RTL and equals release 1.1's byte for byte (``final.v``
c8b2589e1546d50a4037fbd7be02ffad, ``final.gds`` 81a5823151797f14b5d1edfd166a2e14, ``synth.v``
4f7ec72773ff45f984bea580bc58813b). Its sign-off step passed (``partition-signoff PASS 618 28
passed``, SIGNOFF PASS, setup +0.022069 ns, hold +0.063091 ns, 33.238 mW), and partition-check
and partition-scan-sim passed.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_18 (7080a22)
     - top_route_17 (225ee0a)
     - top_route_16 (eb8e481)
   * - synthesis
     - 50,991 cells
     - 51,290 cells
     - 51,778 cells
   * - placement
     - 66,556 cells, setup +0.057 ns
     - 66,852 cells, setup -0.037 ns
     - 67,510 cells, setup -0.008 ns
   * - clock tree
     - setup -0.500 ns, hold +0.092 ns (slow), +0.003 ns (fast); 1,590 hold buffers
     - setup -0.377 ns, hold -2.615 ns, -1.135 ns; 59 hold buffers, RSZ-0064
     - setup -0.391 ns, hold -3.006 ns, -1.309 ns; 646 hold buffers, RSZ-0064
   * - global route
     - setup -0.193 ns (TNS -0.193 ns), hold -0.168 ns (slow), -0.130 ns (fast); overflow 27
       (Metal3 11, Metal5 16)
     - setup -1.347 ns, hold -0.341 ns, -0.347 ns; overflow 152
     - setup -0.071 ns, hold -0.154 ns, -0.135 ns; overflow 82

The synthesized netlist's MD5 is d56dba823c87f6c8a8e531d57051fe92. The tree stage's worst setup
path is ``g_link[8].u_fifo``'s head word through the aligner's read judgement and ready into the
FIFO's read pointer (-0.500 ns), and its hold repair mended every miss this time, with 40 clock
gates moved later. The global route's congestion map (``runs/release_1_4_congestion.png``,
drawn by ``make top-congestion-map CONGESTION_DB=`` this run's ``grt.odb``) puts all 27
overflowing gcell edges at the corner where the two link FIFO strips meet, on the horizontal
layers; the top of the upright strip, where top_route_17 overflowed, runs close to full
without overflow.

Detailed routing ended at 21:52 UTC, 55 minutes after it started (top_route_16: 1 h 54 min),
with 33,174 violations after its first pass and none after its 18th. The two antenna rounds
took the antenna nets from 58 to 4 and then to 1, each reroute ending with no violation, so the
routed database keeps one antenna net for the ECO stage's own antenna rounds.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - round
     - extraction before the round
     - estimate after its repair
     - changes
   * - 1
     - setup -0.890 ns (TNS -17.32 ns), hold -0.408 ns (slow), -0.195 ns (fast)
     - setup +0.101 ns, hold +0.132 ns (slow), +0.050 ns (fast)
     - 431 cells new, resized or moved (49 hold buffers), 3,354 nets routed again

The extraction's worst paths are again the link FIFOs' judge paths, ``g_link[0].u_fifo``'s
``judge_count`` into ``read_verdict`` and the entry verdicts and ``g_link[5].u_fifo``'s entry
words into its entry verdicts (top_route_16: -0.983 ns on the same paths; release 1.3: -0.620
ns). The global route's one failing endpoint is ``g_link[5].u_fifo/read_count[1]``, from
``g_link[5].u_aligner/range_newest[4]`` through the same read judgement.

Detailed routing of the first round started at about 22:05 UTC, from 2,544 violations after its
first pass. Its later passes ran on one thread, about 5 minutes each, and had come to 2,020,
1,061, 834, 662, 413, 219, 217, 179 and 161 violations by 22:52 UTC. Where those violations lay
was not read.

End
---

The build machine was shut down at about 23:20 UTC on 2026-12-25, in the first ECO round's
detailed routing, and its folders were lost with it. The run therefore has no later figures.
Its commit's release run was started again on the replacing machine (``runs/top_route_19.rst``).
