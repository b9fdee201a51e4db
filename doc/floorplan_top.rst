Top-level floorplan
===================

The top level ``ncr_top`` is an L: a rectangle twice as wide as it is tall, with its top-right
quarter cut away for the transceiver bank. Three copies of the hardened partition fill the long
(bottom) arm side by side, the fourth sits in the short (top-left) arm, and the top's own logic
lives in a spine along the seam of the two arms and in a hub at the inner corner of the short
arm. Every partition meets the spine with its pin edge. The floorplan script derives every size
below from the partition's abstract and the settings in ``flow/ncr_top.mk``, so the numbers
follow the partition when its outline changes.

.. figure:: ../runs/ncr_top_place.png

   Placement of the top level on the planned outline of 87 grid steps (run ``top_place_8``).
   The picture is drawn from the placed DEF by ``flow/layout_picture.py``.

Partitions
----------

The partition places all of its signal pins on one edge. The floorplan reads that edge from the
abstract and orients the copies so that it faces the spine:

* with the pins on the top edge, partitions 0 to 2 are placed in R0 and partition 3 in MX;
* with the pins on the bottom edge, the orientations swap.

Only R0, MX, MY and R180 are used. A quarter turn would lay the partition's straps along the
top's straps and turn the macro pins off their layer direction.

Partitions 0, 1 and 2 stand in the long arm from the left, and partition 3 stands above
partition 0, so that halo neighbours 0 and 1 and the register file share the left end of the
spine.

Channels and power straps
-------------------------

The partition's supply pins are its TopMetal1 straps. They alternate VDD and VSS every half
pitch, with VDD a quarter pitch from the partition's left edge, and the partition is a whole
number of pitches plus one half wide. Its straps therefore land on the same columns in R0 and
MX as in MY and R180.

The top's TopMetal1 straps continue them. For that, neighbouring partitions must stand a whole
number of strap pitches apart, so the channel is the narrowest gap of at least 20 um that makes
partition width plus channel a multiple of the pitch. For a partition of (m + 1/2) pitches the
channel is half a pitch:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - strap pitch (from the partition)
     - 76.8 um
   * - partition width (abstract)
     - 1574.4 um, 20.5 pitches
   * - channel
     - 38.4 um, below the 50 um limit
   * - top straps
     - TopMetal1, 2.2 um wide, VDD at 38.4 + 76.8 *k* um from the die's left edge, VSS
       half a pitch further

Each channel holds one VSS strap and no VDD strap, so rows in the channels could not be fed.
The floorplan removes every row piece shorter than one strap pitch, and the channels carry
wires only. The margin rows below the long arm and above partition 3 go too, because a net to
a cell there could only cross a partition, where every routing layer is blocked (392 cells and
about 18,000 of the listed overflow in run ``top_route_1``). pdngen stops the top's straps a
spacing short of the partitions' obstructions, and a 5 um TopMetal1 piece joins each partition
strap end to the top strap in line with it.

Standard cells take their supply from Metal1 rails joined straight to the TopMetal1 straps, as
in the partition. Metal5 straps (2 um wide on a 20 um pitch) are laid only over the stub queue
macros, where they cross the macros' Metal4 supply pins. Metal5 is kept free elsewhere because
it is the spine's main horizontal signal layer. Nothing of ours is on TopMetal2.

The top is fed where the chip's TopMetal2 straps cross our TopMetal1 straps. The specification
takes those straps as horizontal, with each net every 200 um and VDD and VSS 100 um apart. We
place VDD at y = 100 + 200 *k* um and VSS at y = 200 + 200 *k* um, so every TopMetal1 strap of a
net, the partitions' strap pins included, has a feed point of that net every 200 um.
``flow/top_feed_points.tcl`` writes these points from the power grid into the sign-off
configuration.

Die size
--------

The die is the smallest L that satisfies three lower bounds on its width *W* (the height is
*W* / 2). With a margin of 19.2 um at the die edge (22.68 um vertically, six rows), the
partition abstract's width *w* = 1574.4 um and height *h* = 1130.22 um, channel *c* = 38.4 um
and spine height *s* under the notch:

.. list-table::
   :header-rows: 1

   * - bound
     - rule
     - width at *s* = 162.5 um
   * - long arm
     - 2 margins + 3 *w* + 2 *c*
     - 4838.4 um
   * - hub
     - 2 (2 margins + *w* + *c* + macro width + 2 halos)
     - 4911.4 um
   * - spine
     - 4 (margin + *h* + *s*), since the long arm is *W* / 4 tall
     - 5261.6 um

The width is rounded up to a multiple of 60.48 um, so that the notch corner lies on both the
site grid (0.48 um) and the row grid (3.78 um). Each step of that grid adds 15.1 um to the
spine under the notch:

.. list-table::
   :header-rows: 1

   * - steps
     - die (um)
     - bounding box (um2)
     - spine under the notch
     - hub width
   * - 86
     - 5201.28 x 2600.64
     - 1.3527e7
     - 147.4 um
     - 968.6 um
   * - 87 (planned)
     - 5261.76 x 2630.88
     - 1.3843e7
     - 162.5 um
     - 998.9 um
   * - 89
     - 5382.72 x 2691.36
     - 1.4487e7
     - 192.8 um
     - 1059.4 um
   * - 90
     - 5443.20 x 2721.60
     - 1.4814e7
     - 207.9 um
     - 1089.6 um
   * - 91
     - 5503.68 x 2751.84
     - 1.5145e7
     - 223.0 um
     - 1119.9 um
   * - 92 (release 1.2)
     - 5564.16 x 2782.08
     - 1.5480e7
     - 238.1 um
     - 1150.1 um
   * - 93 (release 1.1)
     - 5624.64 x 2812.32
     - 1.5818e7
     - 253.3 um
     - 1180.3 um

The flow takes the spine height from ``TOP_FLOORPLAN_SPINE`` and the floorplan check in CI
derives the same width from the abstract and the three bounds. Below a spine of about 87 um the
hub bound binds. The planned 87 steps (a setting of 162.5 um) did not route, and release 1.2 is
built on 92 steps (a setting of 230 um, which rounds up to a spine of 238.1 um): the smallest
outline whose global route ended without overflow. At 91 steps the first global route after
the clock tree left 23 overflowing GCells, all in the spine just right of the notch corner,
and at 89 and 90 steps thousands (``runs/top_place_8.rst``, ``runs/top_place_9.rst``). The
die-area goal of 1.385e7 um2 is therefore not met, and it stands in ``signoff/pending``.

Cell room does not set the die. The placed top holds about 1.14 mm2 of cells with its buffers,
and the unfenced rows of the planned outline hold about 1.5 mm2 outside the strips. The hub is
the densest region, since it takes the sorter, the crossbar, the aligners and the stub queue
logic: its budget is 0.69 mm2 on 0.78 mm2 of hub rows at 87 steps (0.72 mm2 on 0.95 mm2 at
90 steps), and the sorter's partition-side lists overflow into the spine beside the hub
(``flow/top_regions.tcl``, ``runs/top_place_8.rst``).

Wiring sets the spine. Under the notch the spine carries every net between the hub and the
units east of the notch line: partition 2's ports and those of partition 1 right of the line,
the read sides of link FIFOs 6 to 11, the dead-cell mask bits that partitions 1 to 3 share, the
clock trees and the scan chains. ``flow/top_crossings.tcl`` counts, on the placed netlist, the
nets that cross the notch line and the vertical line at each partition edge, against the
horizontal tracks of Metal3 and Metal5 across the spine there after the global route's layer
adjustments, and fails a line above 70 % of them. Release 1.1 read 665 nets on 932 usable
tracks at the notch (0.714), and its global route left its overflow of 89 in the spine just
right of the notch corner (``runs/top_congestion_1.rst``). About 630 nets cross the notch
line on every outline tried, so the ratio falls only as the spine grows: at 87 steps the spine
holds 598 usable tracks there and the placements read 594 to 657 nets, at 91 steps 635 on
821 (0.773) and at 92 steps 627 on 877 (0.715). No outline below release 1.1's passes the
gate of 0.70, and the global route, not the count, decided the outline. Of the nets at the
line, about 200 belong to the AXI4-Lite registers' write decode and read mux for the mask
lanes right of it (``runs/top_place_9.rst``). The dead-cell mask's 1,024 wires, which the
first floorplans blamed for the spine height, are not the cause: the placer already put each
partition's mask registers beside that partition's mask pins in release 1.1.

Spine and hub
-------------

The spine runs from the left edge under the notch to the right edge. At 87 steps it is
325.1 um tall over partitions 0 and 3 (y = 1152.9 um to 1478.0 um), because partition 3 sits at
the top of the short arm, and 162.5 um tall under the notch, up to the notch's lower edge at
y = 1315.4 um.

The hub is the short arm right of partition 3, 998.9 um wide and 1315.4 um tall. The two stub
queue macros (784.48 um by 191.34 um, pins on the bottom edge) stand at its top as a facing
pair: the lower one in MX and the upper one in R0, with a 45.4 um channel between their pin
edges for the stub queue logic. The rest of the hub takes the crossbar, the sorter and the
aligners.

Units with fixed places are fenced by instance name. Each fence is a region whose box takes
whole rows and sites, sized after the tie cells go in, and its members join the region once
global placement has run (the placer cannot take members on the L die):

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - strip (92 steps)
   * - ``edge_links``
     - link FIFOs 0 to 5
     - along the notch's upright edge, 173.3 um deep
   * - ``floor_links``
     - link FIFOs 6 to 11
     - along the notch's lower edge, 86.9 um deep
   * - ``stub_port``
     - the buffers that drive the stub outputs and the first buffer of ``stub_ready``
     - the stub port rows, 192 um by 15.1 um
   * - ``mask_lane_0`` to ``mask_lane_3``
     - the dead-cell mask registers of byte lane *p*, with their row mux, clock gates and
       enables
     - beside partition *p*'s mask pins, a halo from its pin edge, 1225.9 um by 37.8 um
       (41.6 um for lane 0)

During global placement the strips are blocked, and so are the rows east of the notch line,
so that the hub's logic stays west of it. Each fenced unit is then spread over its strip by
the rank of each cell's target in x and y, where a target is the mean of the fixed pins that
the cell reaches (ports, partition pins) or of its anchored neighbours. A link strip is split
among its links by their pins. Every later legalization joins new cells of a fenced unit to
its fence. The legalizer does not hold a region's members inside it: a member that finds no
free site near its point goes to the nearest free one, and at the strips' ends that lay
outside (287 of 4,764 ``edge_links`` members on a placed top of 91 steps with the strips at
density 0.60). The strips are now sized at density 0.50, and after each legalization
``legalize_in_fences`` moves every member outside its region back in, to the nearest bin of
the region with room, and legalizes again, for up to six rounds (``runs/top_place_9.rst``).
``flow/top_fence_check.tcl`` checks any stage's database (``make top-fence-check
STAGE=...``). Giving the regions groups, which the legalizer enforces, had stopped it with
DPL-0017.

The register file and the counters are placed by their loads, since their 8.7 ns AXI4-Lite
budget in a 17.39 ns period needs no registers beside the pins.

Stub port rows
--------------

The stub pins sit on the bottom edge at the foot of the channel between partitions 0 and 1,
spread over 120 um. The channel has no rows and only a VSS strap, so release 1.1's
``stub_ready`` buffer stood at the channel's top, 1.16 mm from its pin. The floorplan now keeps
four rows in the bottom margin across the channel, 192 um wide and a row clear of the
partitions. Their Metal1 rails reach the TopMetal1 straps that run in line with partitions 0
and 1 under them, so the rows are fed from both nets. Placement inserts a buffer of its own
(``TOP_PLACE_STUB_OUTPUT_BUFFER``) on each stub output, which drives the port alone, and the
first buffer of ``stub_ready`` (``TOP_PLACE_STUB_READY_BUFFER``); the ``stub_port`` fence holds
these 66 buffers in the rows, so that every stub pin's first cell stands within 100 um of it
(``flow/top_pin_reach.tcl``).

The stub outputs' registers, the first prefetch entry of the stub queue, stay in the hub beside
the prefetch control. This falls short of the design review's aim (DR16) that the last output
registers stand within about 100 um of their pins, for two measured reasons:

* ``stub_ready`` steers the entry's input mux and the prefetch control within the cycle, and
  that control is shared by all four entries. With the entry's registers at the foot the path
  from ``stub_ready`` through the hub and back down the channel missed by about 1.0 ns at
  placement (-0.996 ns at 87 steps), with the entry's mux there as well by 1.99 ns, and with
  all four entries there by 5.2 ns (``runs/top_place_8.rst``).
* With the 64 registers, their clock, scan and enables in four rows 614 um wide and 19 um
  tall, the first global route overflowed in those rows on every outline (997 at 92 steps, all
  of it there), and at 91 steps the tree stage found no site in them for three registers. With
  the buffers alone in 192 um of rows the same outlines route there without overflow
  (``runs/top_place_9.rst``).

The output path keeps its budget: the register in the hub and about 1.2 mm of wire to the pin
take far less than the 4.7 ns that the output delay of 4.0 ns leaves.

Pins
----

Each group is spread evenly over its stretch of edge in data-flow order, on Metal3 for upright
edges and Metal4 for level edges, at least two tracks apart. The pins are placed at their
computed points on the L's own edges, each on the inner side of its edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - stretch (87 steps)
     - count
   * - links 0 to 5 (data, valid, ready)
     - notch, upright edge
     - 1315 um
     - 204
   * - ``link_clk``, ``link_rst_n``, links 6 to 11
     - notch, lower edge
     - 2631 um
     - 206
   * - ``stub_ready``, ``stub_valid``, ``stub_data``
     - bottom, centred on the channel between partitions 0 and 1
     - 480 um
     - 66
   * - scan, ``clk``, ``rst_n``, ``evt_*``, ``s_axi_*``
     - left, across the spine
     - 325 um
     - 144

The stub port's wires from the hub come down the channel below it, whose 38.4 um hold 80
Metal4 tracks, and spread over the stub port rows to their pins.

The tree step buffers every port (``buffer_ports``), and every input whose nearest load lies
more than 100 um from its pin gets a ``sg13g2_buf_8`` at the row point nearest to the pin.

Scan chains
-----------

The top's own flops form four chains, one clock domain each, so no chain needs a lockup latch.
The chains are stitched after global placement and the fence mapping, in 40 um bands from the
top of the die, left to right in one band and back in the next, first left of the notch line
and then right of it, so that each chain crosses the spine under the notch once. The two
``clk`` chains take alternate flops along that order, so they follow one path. The lengths
below are release 1.1's.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - stitched length
   * - 0
     - ``clk``
     - 3712
     - 134 mm
   * - 1
     - ``clk``
     - 3711
     - 134 mm
   * - 2
     - ``link_clk``
     - 2328
     - 46 mm
   * - 3
     - ``s_axi_aclk``
     - 1132
     - 31 mm

The lengths are those of run ``top_place_7``. A flop belongs to the clock port that reaches its
clock pin, straight or through clock gates. Every chain starts at its ``scan_in`` pin and ends
in a buffer at its ``scan_out`` pin, and none ends on a synchronizer's first stage. Chains 4 to
11 are the partitions' own.

``scan_en`` reaches 10,883 scan flops and 402 clock gates. The stitching builds its tree by
location, eight loads to a buffer in chain order, because the resizer did not finish that net on
its own. The flow bounds the enable by four core cycles and no tighter, since the tester holds
it for whole shift cycles and both timing modes hold it constant.

Clock trees
-----------

The tree builder gives every clock its register tree. The partitions' ``clk`` pins and the stub
queue macros' clock pins are taken off ``clk`` while it runs, and are driven from an early trunk
of their own: a ``sg13g2_buf_16`` at the ``clk`` pin and a repeater every 400 um along the
spine, 40 um above the long arm's pin edge. A tap leaves the trunk at the last repeater before
each partition's ``clk`` pin, and a further tap climbs the hub, with a repeater every 400 um, to
a ``sg13g2_buf_8`` between the two stub queue macros that drives both clock pins.

Each branch must lead the top's registers by its own amount at the slow corner:

* a partition's ``clk`` pin by the clock latency of its view (the ``max_clock_tree_path`` of
  ``clk`` in the partition's Liberty, 1.385 ns at slow), so that the partition's registers and
  the top's see about the same arrival;
* the stub queue macros by 0.8 ns, as the specification derives for every SRAM clock pin.

The flow measures each branch against the mean arrival at the top's registers and adds delay
cells until every branch lies within 0.08 ns of its lead. A cell goes ahead of the whole trunk
while every branch is early, ahead of one branch's last buffer while that branch alone is
early, and ahead of the register trees while any branch is late.

``link_clk`` gets its tree from its pin at the notch and serves only the FIFO write sides along
the notch. ``s_axi_aclk`` reaches our pin with ``clk``'s edges, so delay cells go ahead of its
tree until its registers see the mean arrival of the core registers, and the paths between
the two clocks keep only the chip's 0.3 ns of skew. At both ports the delay cells drive a
``sg13g2_buf_16`` beside the pin, and that buffer drives the long net to the tree's root,
because a delay cell's own delay follows its load, which the estimates and extraction read
differently.

The trees are built and balanced on the wire RC fitted to sign-off's extraction
(``flow/top_rc.tcl``, record rc_correlation_1), with clock wires estimated at 0.8 ohm/um.

Under a clock gate the builder hangs a few registers straight on upper tree nets, some of them
1.5 mm long. After the tree, the register sinks of every clock net are therefore cut into
groups no wider or taller than 150 um, and each group away from the driver gets a
``sg13g2_buf_8`` of its own (288 in run ``top_cts_7``).

.. list-table:: Clock tree of run ``top_cts_7``, placement parasitics on the fitted RC
   :header-rows: 1

   * - quantity
     - slow
     - fast
   * - mean latency of the ``clk`` registers
     - 4.334 ns
     - 1.920 ns
   * - mean latency of the ``link_clk`` and ``s_axi_aclk`` registers
     - 3.825 ns, 4.389 ns
     - 1.649 ns, 1.908 ns
   * - lead of the partitions' ``clk`` pins, against the view's latency
     - 1.609 to 1.672 ns, against 1.653 ns
     - 0.711 to 0.758 ns, against 0.879 ns
   * - lead of the stub queue macros' clock pins
     - 0.744 ns
     - 0.359 ns

Clock gates sit one level below the leaves of their tree, so a gate's clock comes about
1.15 ns before its registers', and the crossbar's gate enables, which run from the partitions'
register slices through the head selection, missed setup by 0.27 ns after the tree (run
``top_cts_4``). After the tree, each gate whose enable has less than 1.0 ns of slack is
therefore moved later, for as long as the paths that its own registers launch keep 1.0 ns too.
A gate first takes a later net of the ungated tree within 150 um, whose buffers scale with the
tree across corners, and delay cells go ahead of its clock pin only where no such net serves.
In run ``top_cts_7`` 26 gates moved, 10 of them to a later net, with 109 delay cells.

Gates with a port register behind them stay where the tree put them, because sign-off holds
port registers within 0.5 ns of their clock's mean arrival, and moving the stub queue's gates
put its output registers 1.4 ns late (top_signoff_2). The flow finds the port registers from
the ports (649 registers, 4 gates kept), and gives any port register more than 0.25 ns ahead of
the mean a delay cell on its clock pin.

A port register more than 0.25 ns after the mean hangs far from the rest of its tree: in run
``top_cts_7`` 13 did, and sign-off read ``u_axi_regs/write_data[20]``, 2.6 mm from its leaf,
0.633 ns after the mean against the 0.522 ns that ``s_axi_aclk`` allows (top_signoff_3). The
buffer that drives such a register is fed instead from an earlier net of the same ungated
tree, through a new ``sg13g2_buf_8`` beside that net's driver, so that the long wire loads no
upper tree net. The feed is the latest tree buffer whose output comes the register's lateness
plus 0.15 ns (the new buffer's stage) before the present feed's, and lies no more than 150 um
further from the driven buffer than the present feed. Registers behind a clock gate keep their
feed, since an ungated net would bypass the gate. In run ``top_cts_8`` seven buffers were fed
earlier, two late groups kept their feed, and seven delay cells went ahead of early port
registers.

Routing
-------

Signals route on Metal2 to Metal5.

The partition's abstract carries no antenna figures, so a net that crosses the partition's edge
could break the antenna rule in the merged GDS while ``check_antennas`` passes. Before global
routing we therefore place a ``sg13g2_antennanp`` just outside the pin edge beside every
partition input pin, and one beside every gate that a partition output drives (1,568 diodes).
Antenna repair after global routing and after detailed routing covers the top's own nets, and
fill uses plain fill cells only.

On this floorplan the global router leaves an overflow of 5 after 20 extra rounds, and 6 after
repair and the second route (run ``top_route_3``), against 213,783 with a 150 um spine and the
register strip (run ``top_route_1``). What is left is single nets of the stub queue that cross
a macro upright, where the macro blocks every vertical layer.

Antenna repair at global route places diodes only, since jumpers lifted wires onto the spine's
crowded layers and the reroute after them stopped (run ``top_route_4``). Global route ends with
an overflow of 2 (run ``top_route_5``) or 28 (run ``top_route_7``, after its hold buffers), which
detailed routing clears: both runs routed with no violation, and two rounds of diodes after
detailed routing left no antenna violation in run ``top_route_7``. The top's GDS is streamed by
``flow/top_stream_gds.py``, which reads the partitions' GDS without adding the kit's cells, the
SRAM and the vias that the top already holds a second time.

ECO after routing
-----------------

The routed database is repaired on its own extraction (the kit's rules, with the capacitance
scaled per corner as sign-off scales it), which reads sign-off's slack to the picosecond
(rc_correlation_1, top_signoff_6). The stage runs in three rounds; each round extracts the
last round's layout in a session of its own, because extraction rewrites the wires and the
router then read 870,704 violations (top_eco_1). A round repairs load and slew, setup with a
0.1 ns margin, hold with a 0.12 ns margin while keeping the setup margin, and setup again, then
routes the nets of every new, resized or moved cell again and adds diodes while antenna
violations are left.

Rerouting takes slack back: the first round of run ``top_eco_5`` repaired setup to +0.106 ns
and its layout read -0.128 ns, since 3,737 nets were routed again. The later rounds change far
fewer cells (65 and 19) and lose less. Hold buffers that the tree and global-route steps put
ahead of every load of a net also slowed that net's functional loads: one crossbar register
carried 2.07 ns of them for a scan path into a register clocked 1.1 ns later. Before its repair,
each round therefore moves every load that a hold buffer drives on a path with less than the
setup margin ahead of the buffers, and the hold repair then gives that load only the delay that
it needs.
