Top route 20 (release 1.4, release run on a third build machine)
================================================================

The build machine of top_route_19 and its cache were gone at the start of this session, so the
release run of release 1.4 started again from nothing: a clean clone of 90ba717 (the RTL,
testbench and flow of 7080a22; the later commits change records and the README only) at
``/var/cache/ncr-rel14e/ncr`` with an empty ``build/``, started with an empty HOME at 14:05 UTC
on 2026-12-26 by ``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` on a 15-core, 47 GB machine.
At 16:38 UTC, in the first ECO round, the clone was moved on to 3e03088 (the ECO's rule for
which nets are routed again, below) and the same command started again; every stage up to
detailed routing kept its key and was kept, and the ECO stage began again from its first round.

Partition
---------

The partition was built from RTL in 17 minutes and equals release 1.1's byte for byte
(``final.v`` c8b2589e1546d50a4037fbd7be02ffad, ``final.gds`` 81a5823151797f14b5d1edfd166a2e14,
``synth.v`` 4f7ec72773ff45f984bea580bc58813b). Its sign-off step passed in both starts of the
command (``partition-signoff PASS 821 28 passed`` and ``PASS 823 28 passed``), and
partition-check and partition-scan-sim passed. ``make sustained-netlist-partition
SUSTAINED_THREADS=2`` on its final netlist passed all six runs (45.00 cycles a slot paced at
``CLOSE_DELAY`` 1 and 2, 29.00 and 36.42 back to back, no seed dropped, lone-seed latency 6
cycles), as on release 1.1's netlist.

Top up to detailed routing
--------------------------

Every stage repeated top_route_19: the synthesized netlist (MD5
d56dba823c87f6c8a8e531d57051fe92), placement (setup +0.057 ns, hold +0.195 ns, 66,556 cells,
written 14:26 UTC), the clock tree (setup -0.500 ns), the global route (setup -0.193 ns, hold
-0.168 ns at slow and -0.130 ns at fast, 1,575 partition diodes, written 15:02 UTC) and
detailed routing (33,174 violations after the first pass and none after the 15th; antenna nets
58, then 4, then 1, each reroute ending with no violation; ``route.odb`` written 16:17 UTC, 1 h
15 min after the global route).

Where the first ECO round spends its routing
---------------------------------------------

The first ECO round started at 16:18 UTC and repeated top_route_19's repair to the cell (-0.890
ns before, estimate +0.101 ns setup and +0.050 ns hold at fast; 431 cells new, resized or
moved, 1,158 cells with pins on other nets, 3,354 nets routed again). Its log put 3 cells out
of the notch, and its capture-skew step gave 73 registers a buffer of their own on their clock
pins: 15 in ``g_link[5].u_fifo`` (14 verdict registers and ``read_count[1]``), 14 in
``g_link[0].u_fifo``, 10 in ``g_link[7].u_fifo``, 7 in ``g_link[3].u_fifo``, 1 in
``g_link[8].u_fifo``, 16 in the stub queue and 10 in the crossbar.

A probe (the round's script on a copy of this run's ``route.odb`` and extraction, in another
clone and build folder, made to list every new, resized or moved cell with its place before and
after legalization and every net it routes again) repeated those counts. Of the 20 cells that
the round changes in the window of x = 2,600 to 2,800 um and y = 2,600 to 2,800 um, where
top_route_19's probe found every violation left after four passes, 15 are the capture-skew buffers
of ``g_link[5].u_fifo``'s registers; the rest are two hold cells, one new buffer and two
resized cells of that FIFO. None of the 20 came out of the notch. The window is the upper end
of the upright link FIFO strip, against the die's top edge (the die is 2,812.32 um high; the
strip runs from x = 2,641.9 to 2,808.5 um), and not the corner where the two strips meet, as
top_route_19's record had it (corrected there). Its standard cells, fill aside, are 1,290 with
27,693 um2, 69% of the window.

The list also showed where most of the 3,354 nets came from: a cell that kept its master and
place but had a pin moved to another net, such as a register whose data input got a hold cell
or whose clock pin got a capture-skew buffer, had every one of its nets routed again, its
output net and scan nets among them.

ECO rule at 3e03088
-------------------

From 3e03088 (``flow/top_eco.tcl``), such a cell has only the old and the new net of each pin
that changed its net routed again; a pin that kept its net keeps its wire, since the cell's
place and master did not change. Nets of new, resized or moved cells are still routed again
whole. On the same repair, the probe's lists give:

.. list-table::
   :header-rows: 1

   * - figure
     - every net of such a cell (top_route_19)
     - changed pins only (3e03088)
   * - nets routed again
     - 3,354
     - 847 (110 of them clock nets)
   * - half-perimeter of those nets
     - 1.77 m
     - 0.19 m
   * - nets over 1 mm
     - 672
     - 39

The restarted round repeated the repair and reported ``847 nets routed again``. Its detailed
routing started at about 16:53 UTC. Violations after each pass, with the pass's elapsed time
(``eco_1.log``), against top_route_19's first round:

.. list-table::
   :header-rows: 1

   * - pass
     - top_route_19 (3,354 nets)
     - this run (847 nets)
   * - 0
     - 12,566 (8:03)
     - 8,122 (8:33)
   * - 1
     - 2,544 (6:13)
     - 2,188 (5:27)
   * - 2 to 6
     - 2,020, 1,061, 834, 662, 413 (5:24 to 6:06 each)
     - 1,750, 1,025, 938, 780, 414 (4:38 to 7:07 each)
   * - 7 to 11
     - 219, 217, 179, 161, 83 (3:20 to 7:44 each)
     - 306, 232, 232, 116, 75 (5:06 to 8:55 each)
   * - 12 and 13
     - 83 (guides, 2:23), 22 (stubborn, 10:50)
     - 75 (guides, 11:17), 24 (stubborn, 13:50)
   * - later
     - 7 after pass 16, 2 after 19 and 21, 1 after 27 to 32, 0 after 35 (2 h 10 min in all)
     - 18 after pass 16, 7 after 19, 6 after 21 to 26 (2 h 15 min at the end of pass 26)

From pass 2 on the two runs fall alike, and the tail of stubborn-tile passes is as long, since
both spend those passes on the same window: the rule cuts the nets routed again to a quarter
and the first pass's violations by a third, and not the round's time. The report that the
probe wrote after pass 2 of the same round (1,750 violations: 988 Metal2 shorts, 358 Metal2
spacing, 284 Metal3 shorts) puts 1,071 of them in the four 100 um bins of that window and names
``g_link[5].u_fifo`` nets as 1,697 of their sources, most of them nets that the round does not
route again (repair buffer nets of earlier stages, entry words and verdicts), which the router
tears up in its passes over the window.

The round was still in its stubborn-tile passes (pass 27, 6 violations left) at 19:10 UTC,
when the session had to end, so this run has no figures after them: no routed first round, no
later rounds, no fix round, no final top and no top sign-off.

Shared capture-skew buffers (probe, not in the flow)
----------------------------------------------------

The registers that the capture-skew step picks sit mostly side by side on the same clock leaf:
the 73 buffers of this round hang on 32 clock nets (8 of the 9 registers of
``clknet_leaf_300_clk_regs``, 4 or 5 of 9 on each of ``clknet_leaf_134`` to ``137``). A variant
of ``flow/top_eco.tcl`` in which the chosen registers of one clock net share one buffer, placed
at their centre, was run on the same copy and extraction (probe only, not committed):

.. code-block:: text

   estimated after the repair: wns_slow_ns 0.101, hold_slow_ns 0.132, wns_fast_ns 2.372, hold_fast_ns 0.050, tns_ns 0.000
   ECO: 385 cells new, resized or moved, 1148 cells with pins on other nets, 0 wires with an extended point, 781 nets routed again

Its detailed routing, started at 17:45 UTC beside the run at the same twelve threads:

.. list-table::
   :header-rows: 1

   * - pass
     - shared buffers (probe)
     - this run
   * - 0 to 4
     - 7,496, 1,880, 1,519, 748, 540
     - 8,122, 2,188, 1,750, 1,025, 938
   * - 5 to 9
     - 431, 242, 242, 193, 149
     - 780, 414, 306, 232, 232
   * - 10 to 13
     - 107, 106, 106, 106
     - 116, 75, 75, 24

Shared buffers leave fewer violations through pass 10 and more after pass 11, and each pass
took about as long (1:56 to 8:26 against 4:38 to 8:55); the probe was stopped in pass 14 at
19:10 UTC to free the machine for the session's last checks. Its routed timing was not read, since the round did not end, so the
shared buffer's delay on several registers, which the step's room check takes as one
``TOP_ECO_SKEW_STEP``, is not known on an extraction. The variant is not in the flow.

Not run
-------

* The rest of the release run: the first ECO round's end, rounds 2 and 3, the fix round, the
  final stage, GDS and views, the top's sign-off step, top-check, top-scan-sim,
  xcheck-netlist, flat-timing, ``make handoff``, ``signoff run --release`` of the top and
  ``make sustained-netlist-top``.
* Any change that gives the ECO room at the upper end of the upright strip, such as a lower
  fence density there: it changes the floorplan and so every stage of the top, and was not
  tried.
