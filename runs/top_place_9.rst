Top place 9 (the smaller outline: stub port rework, 91 and 92 grid steps)
=========================================================================

These runs follow ``runs/top_place_8.rst`` on a replaced build machine. The partition was
rebuilt first from the same commit and equals release 1.1 (final netlist
c8b2589e1546d50a4037fbd7be02ffad, GDS 81a5823151797f14b5d1edfd166a2e14). Each run took the top
from synthesis through the clock tree to the first global route of the global-route stage, at
91 grid steps (``TOP_FLOORPLAN_SPINE=215``, 5503.68 x 2751.84 um, 1.5145e7 um2) and at 92
steps (``TOP_FLOORPLAN_SPINE=230``, 5564.16 x 2782.08 um, 1.5480e7 um2), side by side with the
stages at their fixed thread counts. The global-route stages were stopped after their first
route once it was read. The flow is that of 342936e less the changes that each run's section
names.

Stub port
---------

In ``runs/top_place_8.rst`` the stub port rows held the 64 registers of the stub queue's first
prefetch entry with their clock, scan and enables, in four rows 614.4 um wide and 19 um tall,
and the first global route overflowed there on every outline (997 at 92 steps, all of it at the
foot). These runs keep the registers in the hub and give each stub output a buffer of its own
at placement (``TOP_PLACE_STUB_OUTPUT_BUFFER``, sg13g2_buf_4), which drives the port alone. The
``stub_port`` fence holds those 65 buffers and the first buffer of ``stub_ready``; the rows are
192 um wide and the pins spread over 120 um, as in release 1.1. The floorplan sizes the fence
from the buffers that placement will insert. In every run below the fence held all 66 of its
members on the placed top, and no global route overflowed at the foot.

Run A: the stub port alone
--------------------------

.. list-table::
   :header-rows: 1

   * - measure
     - 91 steps
     - 92 steps
   * - nets across the notch line, usable tracks, ratio (placed top)
     - 649 on 821, 0.790
     - 625 on 877, 0.713
   * - fenced cells outside their fence (placed top)
     - fence check: ``edge_links`` 287 of 4,764 (worst 35.04 um), ``floor_links`` 288
       (11.34 um), mask lanes 1, 1, 46 and 26; placement's last legalization counted 668
       region members outside
     - placement's last legalization counted 613 region members outside (fence check not run)
   * - worst setup after the tree (slow, placement parasitics)
     - -1.083 ns
     - -0.797 ns
   * - first global route after the tree, overflow
     - 64 (Metal3 8, Metal5 56)
     - 0

At 91 steps every overflowing GCell lies between x = 2800 and 2900 um and y = 1150 and
1390 um: the spine under the notch just right of the notch corner, where release 1.1's overflow
lay too (``runs/top_congestion_1.rst``). The nets there are the AXI4-Lite registers' lane logic,
dead-cell mask bits, the scan enable tree and clock nets.

Of the 649 nets across the notch line at 91 steps, the count script put 219 in no group. 199 of
them are nets of ``u_axi_regs``: the write decode and read mux between the hub and mask lanes 1
and 2, and long-wire repeaters of repair on them; 13 are the sorter's outputs to partition 2,
cut by repair's repeaters east of the line, so that the segment across the line reaches no
partition pin. The rest are partitions 1 and 2's ports (71 and 85), links 6 to 11 (about 140),
scan (17) and clock (27).

The worst path after the tree at 91 steps ran from ``stub_ready`` to the stub queue's head
register, through 21 sg13g2_buf_1 rebuffers that setup repair had strung within 70 um; they took
2.45 ns of the path. The cure (repair leaves out ``TOP_CTS_WEAK_BUFFER``, as the ECO does) went
into run B.

Run B: fences at 0.50, no weak rebuffers
----------------------------------------

Run B adds three changes: the link strips are sized for their members at density 0.50 instead
of 0.60 (``TOP_FLOORPLAN_FENCE_DENSITY``), each legalization moves the fenced cells that it set
outside their fence back in and legalizes again (``legalize_in_fences`` in
``flow/top_fences.tcl``, in its first form), and setup repair in the tree and global-route
stages leaves out sg13g2_buf_1.

.. list-table::
   :header-rows: 1

   * - measure
     - 91 steps
     - 92 steps
   * - nets across the notch line, usable tracks, ratio (placed top)
     - 635 on 821, 0.773
     - 627 on 877, 0.715
   * - fenced cells outside their fence (placed top)
     - ``edge_links`` 3 (worst 3.36 um) and one repair buffer that the check counted into mask
       lane 2 (2,006.88 um)
     - ``edge_links`` 2 (worst 2.40 um) and one repair buffer in mask lane 2 (394.08 um)
   * - worst setup after the tree (slow, placement parasitics)
     - -1.050 ns
     - -1.246 ns
   * - first global route after the tree, overflow
     - 23 (Metal3 10, Metal5 13)
     - 0

At 91 steps the 23 overflowing GCells lie in the same place as run A's, between x = 2800 and
2900 um and y = 1150 and 1400 um. The die is therefore 92 steps, the smallest outline whose
global route ended without overflow; 91 steps is one step short, and the planned 87 steps
five.

Fences
~~~~~~

The members left outside stood at the top end of ``edge_links``, where link 5's cells share
the last rows with clock and repair buffers. The legalizer returned each of them to the free
site that it had just left outside, since the rows inside were full near the point it was
moved to. Tried on run B's placed database at 91 steps, the final form of
``legalize_in_fences`` (from the second round on, the nearest bin of about 20 um whose rows are
less than 70%, then 50%, 35%, 25% and 20% filled, away from the box's sides from the third
round) brought the three members in within three rounds and left none outside. The repair
buffer was a long-wire repeater of ``u_axi_regs`` that the lanes' cone took in, since it
drives only lane members; cones now leave out repair's buffers and delay cells, as the
patterns always did.

Port register skew
~~~~~~~~~~~~~~~~~~

Both runs' worst path after the tree goes from ``stub_ready`` into the stub queue's output
registers, whose clock arrived 0.66 ns (91 steps) and 0.85 ns (92 steps) before the port
reference register: the taps to the stub queue are shorter on the smaller outline. The tree
stage's port skew step had found no early port register at 92 steps, because it measured
before the SDC was read again: clk's mean read 4.066 ns there, and 4.393 ns at the timing
repair, with the reference register at 4.610 ns and the stub queue's registers at 3.762 ns.
The step now measures after reading the SDC again, as the repair does (342936e).

What these runs do not show
---------------------------

* No run went past the first global route; timing after routing, detailed routing and
  sign-off of the 92-step top are the release run's.
* Neither outline passes the crossing gate of 0.70 (0.713 and 0.715 at 92 steps): the count
  is a planning measure, and the global route is the one that decided here.
* 91 steps was not tried again with the final legalization and port skew step.

The release run of release 1.2
------------------------------

``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` ran from a login shell with an empty HOME in a
clean clone of 342936e with an empty ``build/`` (``/var/cache/ncr-rel/ncr``), from 04:05 UTC.
The partition's build, sign-off, floorplan check and scan shift passed (partition_signoff_8
below). The top's first ECO round stopped on signal 11: the capture skew step read a path's
endpoint after a slack query had updated the timing and freed the paths (fixed in 0703ea5).
With that fix the round stopped on ODB-0359, since the ECO locks its unchanged cells and the
fence legalization moved a locked member (fixed in 5d0d4c4; 30d9bb3 takes back a first fix in
the fence code, whose key would have rebuilt the top from its floorplan). The clone was pulled
to 30d9bb3 and ``make signoff`` started again; every stage before the ECO kept its key, so the
top resumed from its routed database. The stage files' dates were reset after the keys had
been written back, since the killed run had rewritten four keys with another content for a
minute.

Partition (partition_signoff_8): the partition's build repeated release 1.1 (final netlist
c8b2589e1546d50a4037fbd7be02ffad, GDS 81a5823151797f14b5d1edfd166a2e14), and
``signoff run signoff/ncr_partition.toml --record`` passed on it in the first invocation
(SIGNOFF PASS, 28 passed; setup +0.022 ns, hold +0.063 ns, power 33.238 mW, the figures of
release 1.1, so ``runs/signoff.csv`` is unchanged). In the resumed invocation the step stopped
at once with SIGNOFF ERROR, because the killed run's sign-off still held its folder; the same
command, run by hand in the clone once that run had ended, passed again with the same figures.
The partition's floorplan check and scan shift passed in both invocations.

Placed top (342936e, unchanged in 30d9bb3):

* fences: every member of the seven fences inside (``flow/top_fence_check.tcl``, CHECK PASS);
* pins: every stub port within 71.8 um of its first cell (``flow/top_pin_reach.tcl``, CHECK
  PASS);
* regions: hub budget 0.68 mm2 on 1.03 mm2 of rows (0.66), hub density 0.40, spine beside
  partitions 0 and 3 0.48, link strips 0.53 and 0.54 (``flow/top_regions.tcl``, CHECK PASS);
* crossings: notch line 627 nets on 877 usable tracks, 0.715, over the gate of 0.70 (CHECK
  FAIL); partitions 1 and 2 68 and 95 nets, links 6 to 11 132, AXI4-Lite registers and the
  sorter's cut nets 194, scan 21, clock 26;
* setup at placement -1.141 ns (``scan_out[9]``, unbuffered from partition 2 before the tree
  stage's port buffers), hold +0.195 ns.

Tree: worst setup -1.246 ns, ``stub_ready`` to ``u_stub_queue/stub_data[27]``, whose clock
(3.762 ns, with the early derate) comes 0.85 ns before the port reference's (4.610 ns, late
derate); the port skew step, now measuring after the SDC is read again, still found no early
port register, since against the mean (4.399 ns on a reading of the tree database) the stub
queue's register read 4.158 ns with the late derate (0.24 ns early, inside the step's 0.25 ns).
The derates of 0.95 and 1.05 on about 4.2 ns of tree take about 0.42 ns of this path between the
reference and the capture register, with no common path credited.

Global route: first route after the tree overflow 0, worst setup -1.44 ns on its parasitics;
after the stage's repair and second route overflow 0, setup -0.718 ns, TNS -31.9 ns, hold
-0.119 ns slow and -0.216 ns fast. The congestion map of the final global route
(``runs/release_1_2_congestion.png``, ``make top-congestion-map`` on the run's ``grt.odb``) has
no overflowing GCell on any layer. Its hottest horizontal stretch is the spine under the notch
just right of the notch corner, where release 1.1's overflow lay, and the spine beside
partitions 0 and 3; the map counts the partitions, the notch and every obstruction as usage, so
its layer totals (89.0% on Metal3, 82.9% on Metal5) are no routing demand.

Detailed route: 0 violations; after two antenna rounds the router's check still found 2 nets.

ECO, first round: extraction before it -1.060 ns setup, -0.057 ns hold at slow and -0.195 ns
at fast, TNS -59.0 ns (release 1.1's first round read -0.264 ns). Its repair estimated -0.829 ns
and TNS -101.5 ns; it changed 2,434 cells and routed 11,605 nets again. The second round's
extraction read -1.173 ns setup, TNS -128.9 ns, hold +0.184 ns slow and +0.019 ns fast: the
repair does not converge on these paths, and the run was stopped in the second round's repair
at 07:20 UTC. No final database, GDS, views or top sign-off of release 1.2 exist.

Checks on the release run's later databases (``flow/top_fence_check.tcl`` and
``flow/top_pin_reach.tcl`` run by hand on copies):

* tree database: every member of the seven fences inside (CHECK PASS);
* global-route and routed databases: CHECK FAIL, 19 members outside, by at most 7.56 um:
  8 of ``floor_links`` (link 10), 4 of mask lane 1 and 7 of mask lane 2. The stage's own
  legalizations had reported no region member outside, so these cells were not region members
  when it ran, or were set down after its last legalization; the cause is not traced;
* routed database: every stub port within 41.38 um of its first cell (CHECK PASS).

Second build
~~~~~~~~~~~~

A second clean clone with another HOME (``/var/cache/ncr-second/ncr``, ``make -k
build/signoff-steps/top-build THREADS=8 TOP_THREADS=12`` under ``nice``, pulled to each fix as
the release run was) built the same stages. At 07:20 UTC its files equalled the release run's
byte for byte: the partition's synthesis, placement, route, final database, final netlist
(c8b2589e1546d50a4037fbd7be02ffad) and GDS (81a5823151797f14b5d1edfd166a2e14), and the top's
synthesis (5c8d0522278fc061cd50a3519e00b906), floorplan, grid, placement
(d914d58bdbd64a59ba0bc7a4e80ea4c4), tree (e633f63a5e87378bac125e01c853e7f6) and global route
(0e0d49df267043d774f4c8208963fea8). Its detailed route had not ended.

Trial: the stub output registers at the prefetch control
--------------------------------------------------------

A trial on the flow of 342936e moved, after global placement, each of the 64 registers that
drive the stub outputs and the cell that drives its data input to the mean point of
``stub_ready``'s loads in the stub queue (1745.1, 1749.2 um), and let the legalizer set them
down there. Their outputs keep the port's budget, while the placer had set them near
y = 1250 um, between the prefetch control (near y = 1800 um) and the pins, so that the
control's select ran back down the channel to them. After the tree the worst path read
-0.911 ns (the release run: -1.246 ns), still ``stub_ready`` into ``stub_data``, and after the
global-route stage -0.583 ns (release run: -0.718 ns), with overflow 0. The trial stopped
there; the change is not in the flow.

Trial: input port registers clocked after the mean
--------------------------------------------------

A second trial, on top of the first, had the tree stage's port skew step clock every port
register that captures an input path below the setup margin, and whose launched paths had a
nanosecond more than the shift, 0.3 ns after its clock's mean instead of within 0.25 ns of it.
The step put delay cells on 78 leaf nets, yet the worst path after the tree read -1.058 ns
(``stub_ready`` into ``stub_data[8]``, whose clock came 0.135 ns later than in the release run),
worse than the first trial's -0.911 ns. The change is not in the flow, and the cause of the
small shift was not found in the time left.
