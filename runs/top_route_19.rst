Top route 19 (release 1.4, release run on the replacing machine)
================================================================

This is the release run of release 1.4 after the machine of top_route_18 was shut down: a
clean clone of 99ad150 (the RTL, testbench and flow of 7080a22; the later commits change
records and the README only) at ``/var/cache/ncr-rel14d/ncr`` with an empty ``build/``,
started with an empty HOME at 23:37 UTC on 2026-12-25 by ``make -k -j2 signoff THREADS=8
TOP_THREADS=12`` on the replacing 15-core build machine.

Partition
---------

The partition was built from RTL in 15 minutes and equals release 1.1's byte for byte
(``final.v`` c8b2589e1546d50a4037fbd7be02ffad, ``final.gds`` 81a5823151797f14b5d1edfd166a2e14,
``synth.v`` 4f7ec72773ff45f984bea580bc58813b). Its sign-off step passed (``partition-signoff
PASS 694 28 passed``), and partition-check and partition-scan-sim passed.

Top
---

The top's synthesized netlist (MD5 d56dba823c87f6c8a8e531d57051fe92) and the figures of its
placement (setup +0.057 ns, hold +0.195 ns) and clock tree (setup -0.500 ns, TNS -7.847 ns,
hold +0.092 ns at slow and +0.003 ns at fast) equal top_route_18's, built from the same RTL and
flow on the machine that this one replaced.
Its global route (setup -0.193 ns, hold -0.168 ns at slow and -0.130 ns at fast, 1,575
partition diodes) equals top_route_18's too. Detailed routing ran from 00:27 to about 01:30 UTC
with 33,174 violations after its first pass and none after its 15th (the log's
``Number of violations`` lines); its antenna rounds took the antenna nets from 58 to 4 and then to
1, each reroute ending with no violation, as in top_route_18.

ECO stage
---------

The first round started at 01:42 UTC and repeated top_route_18's first round to the cell:

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.890, hold_slow_ns -0.408, wns_fast_ns 2.372, hold_fast_ns -0.195, tns_ns -17.322
   estimated after the repair: wns_slow_ns 0.101, hold_slow_ns 0.132, wns_fast_ns 2.372, hold_fast_ns 0.050, tns_ns 0.000
   ECO: 431 cells new, resized or moved, 1158 cells with pins on other nets, 0 wires with an extended point, 3354 nets routed again

Its detailed routing ran from about 01:57 to 04:04 UTC (2 h 10 min, 7 h 41 min of processor
time) and ended with no violation after 36 passes (``eco_1.log``):

.. code-block:: text

   pass  kind          violations  elapsed
   0     optimization  12,566      8:03
   1     optimization   2,544      6:13
   2-6   optimization   2,020, 1,061, 834, 662, 413   5:24 to 6:06 each
   7-11  optimization     219, 217, 179, 161, 83      3:20 to 7:44 each
   12    guides            83      2:23
   13    stubborn          22     10:50
   16    stubborn           7      7:20
   19    stubborn           2      5:01
   21    stubborn           2      2:32
   27    stubborn           1      5:53
   29    stubborn           1      6:10
   32    stubborn           1      5:30
   35    stubborn           0      8:19

Passes 2 to 11 used about one thread each (their processor time over their elapsed time falls
from 2.5 to 1.0), as the first round of release 1.3's release run did. The last violation, a
Metal2 short, took the router's stubborn-tile passes from pass 27 to pass 35. The routing left
41 antenna nets; the round's first antenna repair left 2 and its second none, each reroute
ending with no violation, and the round wrote ``eco_1.odb`` and its mark at 04:29 UTC (2 h 47 min in all).

The second round's extraction and repair read:

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.235, hold_slow_ns 0.092, wns_fast_ns 2.376, hold_fast_ns 0.001, tns_ns -0.958
   estimated after the repair: wns_slow_ns 0.100, hold_slow_ns 0.126, wns_fast_ns 2.376, hold_fast_ns 0.050, tns_ns 0.000
   ECO: 65 cells new, resized or moved, 126 cells with pins on other nets, 0 wires with an extended point, 430 nets routed again

Probe of the first round's changes
----------------------------------

To see what the first round routes again, its script was run on a copy of this run's
``route.odb`` and extraction (``/var/cache/ncr-exp``, at twelve threads and lower priority
beside the run), stopped after its incremental global route, and made to list every new,
resized or moved cell with its place and every net whose wire it destroys. It repeated the
round's repair and counts exactly (431 cells, 1,158 cells with pins on other nets, 3,354 nets).
Of the 431 cells, 214 are new ``sg13g2_buf_2``, 177 new ``sg13g2_dlygate4sd3_1`` hold cells, 6
new ``sg13g2_buf_16`` and 1 new ``sg13g2_buf_8``, and 33 are resized. The 3,354 nets span
1.77 m of half-perimeter in all (the routed top has 6.65 m of wire), median 115 um; 672 are
longer than 1 mm, the longest the scan-mode port's buffered net (5.84 mm, 11 pins), the
configuration thresholds ``seed_threshold`` and ``stub_threshold`` (3.4 to 3.7 mm each) and
partition stub ports. A net with any changed cell on it loses its whole wire, so a buffer on
one branch of a long net reroutes the whole net. The probe's script was not committed; the
change it made to ``flow/top_eco.tcl`` only wrote the two lists and a database and stopped.

The probe's database was then routed on its own at four threads and lower priority, with
``detailed_route -droute_end_iter 4`` (passes 0 to 3, the same counts as the round: 12,566,
2,544, 2,020 and 1,061 violations, then 834 in the report written after them). All 834 of the
report's violations (599 Metal2 shorts, 235 spacing) lie in one window at x = 2,600 to 2,800
um and y = 2,600 to 2,800 um; 1,501 of their named sources are nets of ``g_link[5].u_fifo``.
(Correction, from top_route_20: this window is the upper end of the upright link FIFO strip,
against the die's top edge (the die is 2,812.32 um high), and not the corner where the two
strips meet, where the global route left its overflow at about x = 2,870 to 2,920 um and y =
1,160 to 1,375 um.) The round changed 20 cells in that window (16
new ``sg13g2_buf_2``, 2 hold cells, 2 resized) and routes 71 of that FIFO's nets again. This is
the spot that release 1.3's first round stalled on (``runs/top_route_15.rst``). How to give
the round room there was not tried.

Round 2 ended with no routing violation and no antenna net and wrote ``eco_2.odb`` at 05:08
UTC. Round 3 read on its extraction and repaired:

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.297, hold_slow_ns 0.006, wns_fast_ns 2.376, hold_fast_ns -0.000, tns_ns -0.626
   estimated after the repair: wns_slow_ns 0.100, hold_slow_ns 0.124, wns_fast_ns 2.376, hold_fast_ns 0.050, tns_ns 0.000
   ECO: 16 cells new, resized or moved, 44 cells with pins on other nets, 0 wires with an extended point, 133 nets routed again

Round 2's estimate of +0.100 ns thus read -0.297 ns once routed and extracted (in release
1.3's run, round 1's estimate of +0.026 ns read -0.473 ns); the paths behind that gap were not
read. Round 3 was
routing when the session stopped at about 05:30 UTC, so the run has no figures after it.
