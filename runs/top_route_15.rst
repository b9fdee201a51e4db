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
routing at 06:00 UTC, when that session ended.

ECO stage at d0ddbc1
--------------------

In the next session (2026-12-25, 06:50 UTC) the clone was moved on to 9140a80, whose later
commits change records and the README only, and the same make command was started again. No
stage key had changed: the stages up to detailed routing were kept, the ECO stage began again
from its first round, and the partition's sign-off steps ran again beside it (SIGNOFF PASS, 28
passed). The first round repeated the trial again, its estimate and its first four passes to
the violation. It then routed to the end:

.. list-table::
   :header-rows: 1

   * - round
     - ended (UTC)
     - setup, slow, extracted before (ns)
     - hold, fast, extracted before (ns)
     - cells changed; nets routed again
     - detailed routing
   * - 1
     - 08:41
     - -0.620
     - -0.302
     - 368; 3,335 (175 hold cells, 27 capture-skew buffers)
     - 13,846 violations after pass 0, 822 after pass 3, 0 after pass 17 (1 h 36 min); after
       its antenna repair the routing went from 1,122 violations to 0
   * - 2
     - 09:03
     - -0.473
     - -0.015
     - 41; 294
     - 1,261 after pass 0, 0 after 7 passes
   * - 3
     - 09:25
     - -0.033
     - +0.042
     - 7; 76
     - 294 after pass 0, 0 after 6 passes
   * - final stage
     - 09:28
     - -0.035
     - +0.042
     - 
     - 

Passes 4 to 16 of round 1 used one thread: their elapsed time equalled their CPU time (4 to 8
minutes each). A copy of the trial's layout, routed to the end of pass 4 in a session of its
own (``detailed_route -droute_end_iter 5``), put 1,310 of the 1,476 named sources of its 738
violations on nets of ``g_link[5].u_fifo``, in a window of about 100 x 150 um at x = 2,650 to
2,750 um and y = 2,600 to 2,750 um (518 shorts and 218 spacing violations, mostly on Metal2),
where the round had changed 14 cells. The router spends those passes on that one spot. Why
that FIFO's cells crowd there was not traced further.

Round 1 measured -0.473 ns after its routing against its estimate of +0.026 ns: the worst path
was a link FIFO's judge count into its verdict registers (``g_link[0].u_fifo``), and round 2
repaired it. The final stage read:

.. code-block:: text

   wns_slow_ns -0.035      u_crossbar/g_head[7].u_head.out_data[21] to g_head[8].u_head.out_valid
   hold_slow_ns 0.137
   wns_fast_ns 2.240
   hold_fast_ns 0.042
   max slew   u_stub_queue/g_macro[1].u_sram.u_macro/A_MEN 0.64 (limit 0.60), slow
   max fanout fanout35418/X 12, u_sorter/fanout35419/X 9 (antenna diodes counted)

The macro pin's slew stood at 0.84 ns after the global-route stage, 0.90 ns before round 1 and
0.64 ns after it, and each round's design repair reported one slew violation and left it. Its
driver is ``u_stub_queue/_1594_``, an ``sg13g2_a21oi_1`` whose net has 16 fF of wire. On the
final extraction, sized to ``sg13g2_a21oi_2``, the pin read 0.354 ns (a session on a copy of the
final database). The flow counts antenna diodes as fanout, and sign-off does not.

Round 3's repair swapped the inputs of two cells on the setup path, which its estimate put at
+0.089 ns; the path kept the same cells and read -0.035 ns on the extraction. Its capture
register is clocked 0.563 ns before its launch register (3.842 against 4.405 ns). The
capture-skew step of rounds 2 and 3 found 0.049 ns of room for it at the stage's setup margin
of 0.1 ns, under its step of 0.08 ns, because the paths that the register launches keep
0.149 ns.

Sign-off of the ECO stage's layout
----------------------------------

GDS and views were built after the final stage, and the top's sign-off step began. Before it
was stopped at 10:26 UTC, in its DRC, it had reported:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 194 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_stub_queue/g_macro[1].u_sram.u_macro/A_MEN 0.6365 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_stub_queue/g_macro[1].u_sram.u_macro/A_MEN 0.6365 ns (at most 0.5952)
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        29 of 30 items passed, 200 s
           fail setup/func/slow_1p08V_125C: -0.035255 ns (at least 0), u_crossbar/g_head[7].u_head.out_data[21]$_DFF_P_/Q to u_crossbar/g_head[8].u_head.out_valid$_SDFFE_PN0P_/D; 1 of 24533 endpoints miss, by 0.03526 ns in all
   PASS  lvs          11 of 11 items passed, 1178 s

Every other check that had ended passed: design, size, bench, structure, placement, parasitics,
corners, crossings, grid, equiv, antenna, macros, coverage, gatesim, constrained, exceptions,
clocks, sdc, power, routing, ir, rtl, mutants (survivors 23, 105 and 106) and lvs. The
project's top-check, top-scan-sim and xcheck-netlist steps passed on this layout.

Fix round
---------

Both misses were left by the ECO stage, so one more round on its routed database mends them
(f59b557, ``flow/top_eco_fix.tcl``, ``make top-fix``). It runs the ECO round's own script once
more on the extraction of ``eco.odb`` with two differences: a setup margin of 0.05 ns
(``TOP_FIX_SETUP_MARGIN``), under which the capture-skew step has 0.099 ns of room on that
register, and, after each design repair, the driver of every pin that the extraction still
puts over its slew limit is sized up to the next drive of its own function. The stage writes
``fix.odb``, and the final stage starts from it. The ECO stage's key did not change.

A trial on a copy of ``eco.odb`` with 6 threads, in a folder of its own:

.. code-block:: text

   capture skew: u_crossbar/g_head[8].u_head.out_valid$_SDFFE_PN0P_ captures -0.035 ns, launches 0.164 ns, hold 0.195 ns, latest +0.204 ns, room 0.085 ns
   capture skew: u_crossbar/g_head[8].u_head.out_valid$_SDFFE_PN0P_ clocked later through capture_skew_buffer_fix_0
   slew: u_stub_queue/g_macro[1].u_sram.u_macro/A_MEN, driver u_stub_queue/_1594_ sized from sg13g2_a21oi_1 to sg13g2_a21oi_2
   slew: 1 drivers sized up, 0 pins over their limit after
   estimated after the repair: wns_slow_ns 0.054, hold_slow_ns 0.137, wns_fast_ns 2.240, hold_fast_ns 0.050, tns_ns 0.000
   ECO: 5 cells new, resized or moved, 22 cells with pins on other nets, 0 wires with an extended point, 46 nets routed again

It routed with no violation and no antenna violation, and the final stage on it read +0.019 ns
setup at slow, +0.042 ns hold at fast, +0.137 ns hold at slow and no slew miss (the flow's
report keeps two fanout lines of 9, which count diodes). At 10:27 UTC the release clone was
moved on to f59b557 and the make command started again; the fix round then ran in the release
run itself at its fixed 12 threads.

Resuming the ECO stage
----------------------

The ECO stage runs its three rounds in one make target. A stopped stage used to start again
from the first round. From fa1a4c8 each round leaves ``eco_N.done`` once its database is
written, and a stage that starts again keeps every round whose mark is newer than the stage's
key and the round's source database (``mk/top.mk``). The change sets no stage key, so it does
not rebuild this run's stages. It was seen to keep rounds with their marks in place and to rerun
them all once the routed database was newer.

Result
------

The fix round ran in the release clone from 10:27 to 10:49 UTC at 12 threads and repeated the
trial's repair to the cell (5 cells changed, 46 nets routed again; 143 violations after the
first pass and 0 after the fourth; one antenna repair, whose routing went from 213 to 0; no
antenna violation left). The final stage read +0.019 ns setup at slow and +0.042 ns hold
at fast, and sign-off read the same (``runs/top_signoff_13.rst``: SIGNOFF OPEN, 28 passed, open
only on the pending die-area goal). Both sustained loads pass on the final netlists
(``runs/sustained_1.rst``).

Not run
-------

* A second clean build of release 1.3, so its repeat is not shown.
* The 0.12 ns hold margin's round to its end, and a trace of the crowding at
  ``g_link[5].u_fifo`` or of the hold misses that the global-route stage leaves.
