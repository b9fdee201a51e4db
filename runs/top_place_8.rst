Top place 8 (the smaller outline)
=================================

These runs place the top of release 1.1's netlist (synthesis of 88bf135, partition views of
release 1.1, whose hashes the rebuild repeats) on the planned outline of 87 grid steps and on
two larger ones, to find whether the spine under the notch can carry its nets. Each placement
is judged by three measures:

* the crossing count of ``flow/top_crossings.tcl``: nets across the notch line against the
  usable horizontal tracks there (Metal3 and Metal5 after the global route's adjustments of 0.3
  and 0.15), which the floorplan must hold to 0.70;
* a quick global route of the placed database, before any clock tree: the route stage's layers
  and adjustments and 5 congestion rounds (``global_route -congestion_iterations 5
  -allow_congestion``), which reads 270 on release 1.1's placed database;
* for the larger outlines, the first global route of the global-route stage after the clock
  tree, which read 73 on release 1.1 and ended at 89 after its repair.

Outlines and placements
-----------------------

.. list-table::
   :header-rows: 1

   * - outline and placement
     - nets across the notch, usable tracks, ratio
     - quick global route overflow
     - stage global route overflow
     - setup at placement (ns)
   * - 93 steps (release 1.1), its placement
     - 665 on 932, 0.714
     - 270 (wire 6.18 m)
     - 73, after repair 89
     - +0.167
   * - 87 steps, attempt 1: release 1.1's placement method with the ties sized into the strips,
       mask registers fenced beside their partitions and the stub port rows
     - 639 on 598, 1.069
     - 99,819
     - not run
     - -0.708
   * - 87 steps, attempt 2: the rows east of the notch line kept free in global placement,
       the placer's own buffers dropped, fenced units spread by pin targets, each link at its
       pins
     - 633 on 598, 1.059 (before repair)
     - 9,429 (before repair)
     - not run
     - not read
   * - 87 steps, attempt 3: the mask lanes take their row mux, clock gates, enables and ties,
       scan chains cross the notch line once, ``stub_ready`` buffered at placement
     - 594 before repair, 657 after it, on 598, 1.099
     - 11,130 (wire 6.86 m)
     - not run
     - -0.996
   * - 89 steps, attempt 3's flow
     - 651 on 709, 0.918
     - 1,282
     - 19,030
     - -1.094
   * - 90 steps, attempt 3's flow
     - 653 on 764, 0.855
     - 115 (wire 7.11 m)
     - 6,095
     - -1.050
   * - 91 steps (5503.68 x 2751.84 um, spine 223.0 um), 348055e
     - 643 on 821, 0.783
     - 1
     - none: the tree stage stopped (DPL-0036), three stub port registers found no site in
       the stub port rows
     - -1.458
   * - 92 steps (5564.16 x 2782.08 um, spine 238.1 um), 348055e
     - 621 on 877, 0.708
     - 18
     - 997, every GCell of it at the stub port rows and the channel's foot
     - -1.141
   * - 90 steps, without mask fences and without the free rows east of the notch line
     - 642 on 764, 0.840
     - 503 (wire 6.85 m)
     - not run
     - -1.050

The 89 and 90-step trials ran the flow as it stood before ``stub_ready`` got its buffer at
placement and before repair buffers were kept out of the fences, and their clock tree and
global-route stages ran at 7 threads each, side by side, where the flow fixes 12, so their
layouts are not the flow's own. Their global routes
were stopped after the first route's report, since both were far from an overflow of 0.

What the runs show
------------------

The notch line carries about 600 nets whatever the outline. Attempt 1 left the hub's logic to
spread east under the notch, as in release 1.1, and the sorter's list for partition 2 (0.17
mm2) moved beside partition 2 into the long arm's right end, so every line under the notch
read 0.8 to 1.3. Keeping the rows east of the notch line free during global placement cut
the crossings at partition 2's left edge from 790 to 608 and the quick global route by a
factor of ten. Each link now crosses with its FIFO's read side only (20 nets), and partitions
1 and 2 with their stub ports (56).

The mask fences did not pay. In release 1.1 the placer had already put each lane's registers
beside its partition's mask pins (lane 2 between x = 3307 and 4291 um, just above partition 2).
With the lanes fenced, 200 to 280 nets of the AXI4-Lite registers cross the notch line: the
halo bits that two partitions share (64 between partitions 2 and 3, 46 between 1 and 2, 18
between 0 and 1), the row selects and clock gate enables of the lanes right of the line, and
lane 1, which straddles it. Taking the row mux, gates and enables into the lanes moved the
crossing from one set of nets to another (594 to 657 over repair). Without the fences and the
free rows the 90-step placement reads about the same count (642) and a longer route in the
quick measure.

The clock tree then adds its own wires across the spine and the stage's first global route
overflows far more than the quick measure. At 90 steps 1,664 of the 6,095 lie at the foot of
the channel between partitions 0 and 1 and in the stub port rows, where the 64 data wires of
the stub port come down the channel and fan out over 614 um of rows 19 um tall.

The 91 and 92-step trials ran 348055e itself, with the tree and global-route stages at 5
threads each. At 92 steps the spine under the notch routes: the whole first-route overflow
(Metal2 325, Metal3 596, Metal4 76) lies between x = 1000 and 2000 um below y = 300 um, in the
stub port rows and at the foot of the channel, where the stub port's 64 data wires come down
and fan out over rows 19 um tall beside 66 pins and their buffers. At 91 steps the tree
stage's legalization found no site in those rows for three of their registers. The stub port
rows, as built, are a defect of their own, whatever the spine.

At 87 steps the planned spine is not routable with this netlist and these placements after
three attempts, and neither are 89 or 90 steps. Release 1.1's 93 steps route, and 92 steps
route in the spine. The smallest outline is not settled, because the stub port rows add
overflow of their own on every outline.

Stub port
---------

The stub port rows hold the 64 registers of the stub queue's first prefetch entry, the valid
register and gate and the ``stub_ready`` buffer, and every stub port is within 64 um of its
first cell on the placed top (``flow/top_pin_reach.tcl``). The entry's input mux stays in the
hub, so ``stub_ready`` climbs the channel to the prefetch logic and the mux output comes back:
-0.996 ns at placement on 87 steps, against +0.167 ns for release 1.1's whole top. Fencing all
four prefetch entries at the foot (995 cells in 2611 um of rows) made it worse, -5.162 ns,
because the prefetch count and the hub's read logic then loop through the channel within a
cycle. Fencing the first entry's input mux and clock gate with it (264 cells in 768 um of rows,
with the channels' vertical adjustments lowered to 0.05 in the quick route, since they hold no
cells) left the slot enables in the hub: ``stub_ready`` into the entry's clock gate read
-1.991 ns, and the quick route overflowed by about 21,900. The prefetch control is shared by
all four entries, so the registers at the foot close only with that control at the foot as
well, which takes a copy of it, or with the entry kept in the hub and a buffer at the pin.

Regions and fences (87 steps, attempt 3)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - density
   * - hub
     - 783,828
     - 452,794
     - 0.578
   * - spine beside partitions 0 and 3
     - 406,600
     - 284,545
     - 0.700
   * - spine under the hub
     - 130,666
     - 48,216
     - 0.369
   * - spine under the notch
     - 135,617
     - 5,536
     - 0.041
   * - long arm's right end
     - 484,458
     - 0
     - 0
   * - ``edge_links``, ``floor_links``
     - 197,327 and 208,534
     - 122,271 and 126,502
     - 0.620 and 0.607
   * - ``stub_port``
     - 9,290
     - 6,182
     - 0.665
   * - mask lanes
     - 37,072 each
     - 22,243 to 24,037
     - 0.600 to 0.648

The hub's budget (sorter, crossbar, aligners, stub queue logic and the buffers in the hub) is
0.69 mm2 on 0.78 mm2 of hub rows, 0.89, so part of the sorter stands in the spine beside
partitions 0 and 3. On 89 and 90 steps the budget is 0.77 and 0.72 of the hub's rows.

The fence check fails on the placed top: 273 of 4,764 ``edge_links`` members and 283 of 4,764
``floor_links`` members lie outside their strips, the worst by 28 um and 8 um, and a few mask
lane members by up to 15 um (release 1.1: 552 of 5,089 by up to 1,393 um). The legalizer does
not hold region members, and giving the regions groups, which it does hold, stopped it with
DPL-0017 on a group member.

Not checked
-----------

No detailed routing was run on any of these outlines. The thread counts of the 89 and 90-step
trials differ from the flow's. The global-route stage's port reference choice ran only as far
as the first global route of those trials.
