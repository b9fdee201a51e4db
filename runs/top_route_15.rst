Top route 15 (release 1.3, release run)
=======================================

This is the release run of release 1.3: a clean clone of 5aab0a4 at
``/var/cache/ncr-rel13/ncr`` with an empty ``build/``, started from a login shell with an empty
HOME at 00:19 UTC on 2026-12-25 by ``make -k -j2 signoff THREADS=8 TOP_THREADS=12``, on a
15-core build machine that had replaced the one of top_route_14. The RTL, flow and settings of
5aab0a4 equal those of 15962dd, which top_route_14 used.

Partition
---------

The partition was built from RTL in 18 minutes and equals release 1.1's byte for byte:

.. code-block:: text

   c8b2589e1546d50a4037fbd7be02ffad  build/ncr_partition/final.v
   81a5823151797f14b5d1edfd166a2e14  build/ncr_partition/final.gds
   4f7ec72773ff45f984bea580bc58813b  build/ncr_partition/synth.v

Its sign-off step passed (``partition-signoff PASS 858 28 passed``), with the figures of
partition_signoff_7 (``runs/partition_signoff_7.rst``, section Release 1.3). The partition's
floorplan checks and scan shift steps passed too.

Top stages
----------

Every figure up to the first ECO round's repair equals top_route_14's, which was built on
another machine from a folder in which a second make had run for a while. This run had no
second make beside it, so those figures now rest on a clean build.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - setup slack, slow (ns)
     - hold slack (ns)
     - other
   * - synthesis, floorplan, grid
     - 00:38
     -
     -
     - 50,554 cells
   * - placement
     - 00:42
     - +0.056
     - +0.195
     - 66,603 cells, 1,213,590 um2
   * - clock tree
     - 00:58
     - -0.087
     - +0.003 slow, -0.002 fast
     - partition clock lead 1.669 ns at slow (partition 3) against the views' 1.636 ns
   * - global route, after repair
     - 01:16
     - +0.005
     - -0.128 slow, -0.124 fast
     - overflow 35 (Metal3 13, Metal5 22), as in top_route_14; the stage's hold repair ran on
       298 endpoints and stopped with RSZ-0064, not all within its margin; 1,576 partition
       diodes
   * - detailed route
     - 02:41
     -
     -
     - 0 violations, 1 antenna net left after the second antenna round
   * - ECO round 1, extraction before it
     - 02:42
     - -0.620 (TNS -8.145)
     - -0.123 slow, -0.302 fast
     - worst a link FIFO's judge pointer into its verdict registers; worst hold at fast the
       clock gate enable ``g_link[11].u_fifo/_1512_/GATE``
   * - ECO round 1, estimate after its repair
     - 02:50
     - +0.026
     - +0.234 slow, +0.120 fast
     - worst ``stub_ready`` into ``u_stub_queue/free_words[7]``

The ECO round's detailed routing had not ended after eight passes (05:10 UTC), and the run
was stopped there and resumed with a lower hold margin (below). The later rounds, the final
stage, GDS, views, the top's sign-off, ``make handoff`` and ``--release`` of the top have no
figures here.

ECO round 1
-----------

The round changed far more than any round of release 1.1. Its own count:

.. code-block:: text

   ECO: 1883 cells new, resized or moved, 2676 cells with pins on other nets,
        0 wires with an extended point, 11097 nets routed again

Its detailed routing started from 32,147 violations and came down slowly, with one pass every
10 to 18 minutes on about two of the twelve threads:

.. code-block:: text

   pass   violations
   0      32147
   1       7853
   2       6584
   3       3680
   4       3484   (Metal2 shorts 1817, Metal2 spacing 650, Metal3 shorts 499)
   5       3379
   6       3019
   7       2886

Release 1.1's first round ran whole, extraction to antennas, in 35 minutes
(``runs/top_eco_8.rst``), and its third changed 25 cells and routed 180 nets again.

To see what the round changed, we ran its script again on a copy of the same ``route.odb`` and
extraction, up to the end of its incremental global route, and listed every new or moved cell
and every net it routed again. Of the 1,883 cells, 1,690 are new ``sg13g2_dlygate4sd3_1`` hold
cells and 170 new ``sg13g2_buf_2``. The hold cells fall in the sorter (672), the crossbar (115),
the link FIFOs and aligners (about 450 in all), the AXI registers (51) and the stub queue (45).
The 2,676 cells with pins on other nets are mainly the loads that those cells now drive (1,246
scan flip-flops and 471 partition diodes among them). The extraction before the round has
1,779 hold endpoints under the ECO's hold margin of 0.12 ns at fast, most of them short
register-to-register paths (``u_crossbar/g_head[4].u_head.out_data[22]`` to ``spare_data[20]``
at -0.123 ns slow, a link FIFO's ``data_sampled`` to its entry words at -0.28 ns fast), which
the global-route stage left between -0.13 ns and its own margin of 0.05 ns. The round therefore
buffers most of the design's short paths at once, and detailed routing must find room for
about 1,700 new cells and 11,000 rerouted nets in the rows that release 1.1's ECO left almost
untouched.

The cause of the hold misses that the global-route stage leaves (RSZ-0064) was not traced.
Release 1.1's first round changed 1,994 cells (``runs/top_route_12.rst``) and still routed in
35 minutes, so the number of cells alone does not explain the stall. Where the new cells went
was not mapped.

Hold margin
-----------

The same round was run again on another copy of ``route.odb`` and its extraction, with
``TOP_ECO_HOLD_MARGIN`` at 0.05 ns (the clock tree stage's hold margin) instead of 0.12 ns and
everything else equal:

.. list-table::
   :header-rows: 1

   * - figure
     - margin 0.12 ns
     - margin 0.05 ns
   * - hold endpoints under the margin, fast
     - 1,779
     - 164
   * - estimate after the repair (setup, hold fast; ns)
     - +0.026, +0.120
     - +0.026, +0.050
   * - new hold cells
     - 1,690
     - 175
   * - cells new, resized or moved; nets routed again
     - 1,883; 11,097
     - 368; 3,335
   * - violations after passes 0 to 3
     - 32,147, 7,853, 6,584, 3,680
     - 13,846, 2,375, 1,761, 822
   * - time for passes 0 to 3
     - 48 min
     - 20 min

The 0.05 ns run was stopped after its fourth pass, so its routing did not end either. The
margin of 0.12 ns was set to cover the hold that rerouting took back in an earlier flow
(0.082 ns, top_eco_3 against top_signoff_5). With 0.05 ns that cover rests on the second and
third rounds, which repair on the extraction of the rerouted layout, so the sign-off hold slack
of the new margin is not known until the stage ends. The flow takes 0.05 ns from d0ddbc1.

Resume at d0ddbc1
-----------------

At 05:10 UTC the run was stopped in the first round's detailed routing, its clone was moved on
to d0ddbc1 (the new margin, the resumable ECO stage, the top testbench's new case and records),
and ``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` was started again in the same clone. The
stages up to detailed routing were kept, since none of their keys changed, and the ECO stage
began again from its first round. The partition's sign-off steps ran again beside it. The
resumed round repeated the trial's repair to the cell (368 cells changed, 3,335 nets routed
again, estimate +0.026 ns setup and +0.050 ns hold at fast) and its first two passes to the
violation (13,846, 2,375, 1,761 and 822 after four passes). It was still in its detailed
routing at 06:00 UTC, when this record was last written.

Resuming the ECO stage
----------------------

The ECO stage runs its three rounds in one make target. A stopped stage used to start again
from the first round. From fa1a4c8 each round leaves ``eco_N.done`` once its database is
written, and a stage that starts again keeps every round whose mark is newer than the stage's
key and the round's source database (``mk/top.mk``). The change sets no stage key, so it does
not rebuild this run's stages. It was seen to keep rounds with their marks in place and to rerun
them all once the routed database was newer.

Not run
-------

* The ECO's later rounds, the final stage, GDS and views of the top, and the top's sign-off,
  scan shift, four-state and flat-timing steps of this run.
* ``make handoff`` for the top, ``--release`` of the top and the sustained runs on the top's
  final netlist.
