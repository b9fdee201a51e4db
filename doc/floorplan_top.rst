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

   Placement of the top level (run ``top_place_7``). The picture is drawn from the placed DEF
   by ``flow/layout_picture.py``.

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
*W* / 2). With a margin of 19.2 um at the die edge (22.68 um vertically, six rows), partition
width *w* = 1574.4 um, height *h* = 1126.44 um, channel *c* = 38.4 um and spine height *s*:

.. list-table::
   :header-rows: 1

   * - bound
     - rule
     - width
   * - long arm
     - 2 margins + 3 *w* + 2 *c*
     - 4838.4 um
   * - hub
     - 2 (2 margins + *w* + *c* + macro width + 2 halos)
     - 4911.4 um
   * - spine
     - 4 (margin + *h* + *s*), since the long arm is *W* / 4 tall
     - 5596.5 um

The spine binds. The width is rounded up to a multiple of 60.48 um, so that the notch corner
lies on both the site grid (0.48 um) and the row grid (3.78 um), which gives a die of
5624.64 um by 2812.32 um. These figures are those of the floorplan in run ``top_place_6``, on
the abstract of the routed partition (partition_route_3), which is 3.78 um lower than the
placed one that run ``top_place_4`` used.

The spine height was first set from the top's cell area. With the first sorter the
top held 1.13 mm2 of cells after scan replacement and tie cells, 0.5 mm2 of them in the sorter,
and a 120 um spine would have left the unfenced logic at about 62% of its rows (run
``top_place_1``). A 150 um spine gave 51%. The reworked sorter brings the top down to 0.94 mm2,
and the global placer then reads 55.8% (GPL-0019, run ``top_place_3``, which counts the fence
strips as blocked). The pipeline registers of run ``top_place_4`` and the smaller partition
give 54.3%.

Wiring now sets the spine. With *s* = 150 um the first global route (run ``top_route_1``)
overflowed by 213,783, most of it on the horizontal layers of the spine. Under the notch the
spine is about *s* tall, and 150 um give about 550 horizontal tracks on Metal3 and Metal5
after the layer adjustments. The dead-cell mask alone sends 640 wires past partition 1 and 320
past partition 2 from the register strip at the spine's left end, beside the crossbar and stub
buses and the spine's own logic. A spine of 250 um gives about 920 such tracks, for a die 17%
larger.

Spine and hub
-------------

The spine runs from the left edge under the notch to the right edge. Over partitions 0 and 3 it
is 514.1 um tall (y = 1149.1 um to 1663.2 um), because partition 3 sits at the top of the short
arm, and under the notch it is 257.0 um tall, up to the notch's lower edge at y = 1406.2 um.

The hub is the short arm right of partition 3, 1180 um wide and 1406 um tall. The two stub queue
macros (784.48 um by 191.34 um, pins on the bottom edge) stand at its top as a facing pair: the
lower one in MX and the upper one in R0, with a 45.4 um channel between their pin edges for the
stub queue logic. The rest of the hub takes the crossbar, the sorter and the aligners.

The link FIFOs are fenced by instance name, each group in a strip along the notch edge that
its pins enter on, as deep as its cells need at a density of 0.60:

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - strip
   * - ``edge_links``
     - link FIFOs 0 to 5
     - along the notch's upright edge, 130 um deep
   * - ``floor_links``
     - link FIFOs 6 to 11
     - along the notch's lower edge, 65 um deep

The register file and the counters had a third strip at the spine's left end, next to the
AXI4-Lite pins, until run ``top_place_7``. From there the dead-cell mask's 1,024 wires left for
all four partitions, and global routing overflowed at that end of the spine and across
partitions 0 and 3 (run ``top_route_2``). The AXI4-Lite budget of 8.7 ns in a 17.39 ns period
does not need the registers beside their pins, so the placer now puts them by their loads.

The global placer cannot take these fences on the L die, because it counts the notch as fixed
area inside every region and diverges, and the legalizer refuses the fenced cells. The strips
are therefore kept free by placement blockages during global placement, and each fenced unit is
then mapped into its strip in the order that the placer gave it and legalized there. Later
stages hold them only through legalization.

Pins
----

Each group is spread evenly over its stretch of edge in data-flow order, on Metal3 for upright
edges and Metal4 for level edges, at least two tracks apart. The pins are placed at their
computed points on the L's own edges, each on the inner side of its edge. Forcing them to the
die boundary moves them to the bounding box instead, which put the link pins across the notch up
to 2.7 mm from their FIFOs until run ``top_place_4``. Until run ``top_place_6`` each pin was
centred on its edge, so half of it lay outside the L (GRT-0036 in run ``top_route_1``).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - stretch
     - count
     - pitch
   * - links 0 to 5 (data, valid, ready)
     - notch, upright edge
     - 1406 um
     - 204
     - 6.7 um
   * - ``link_clk``, ``link_rst_n``, links 6 to 11
     - notch, lower edge
     - 2812 um
     - 206
     - 13.4 um
   * - ``stub_ready``, ``stub_valid``, ``stub_data``
     - bottom, centred on the channel between partitions 0 and 1
     - 120 um
     - 66
     - 1.4 um
   * - scan, ``clk``, ``rst_n``, ``evt_*``, ``s_axi_*``
     - left, across the spine
     - 514 um
     - 144
     - 3.4 um

The stub port leaves through the channel below the hub, whose 38.4 um hold 80 Metal4 tracks
for its 66 wires.

The tree step buffers every port (``buffer_ports``), but leaves alone an input whose only load
is a buffer already, and the placer's long-wire repair had put that buffer up to 2.0 mm from
some pins: sign-off drives ``stub_ready`` from a ``sg13g2_buf_4`` at its pin, and through 460 fF
of wire that cost 0.63 ns and the last setup miss of run ``top_route_8`` after its ECO
(top_signoff_5). Every input whose nearest load lies more than 100 um from its pin therefore
gets a ``sg13g2_buf_8`` at the row point nearest to the pin (17 inputs in run ``top_cts_8``).
The channel below the hub has no rows, so the ``stub_ready`` buffer stands at the channel's
top, 1.16 mm from the pin, and the chip's driver still sees that wire.

Scan chains
-----------

The top's own flops form four chains, one clock domain each, so no chain needs a lockup latch.
The chains are stitched after global placement and the fence mapping, in 40 um bands from the
top of the die, left to right in one band and back in the next. The two ``clk`` chains take
alternate flops along that order, so they follow one path.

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
0.1 ns margin, hold with a 0.05 ns margin while keeping the setup margin, and setup again, then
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

A fix round follows the three (``flow/top_eco_fix.tcl``): the same round once more on the
extraction of the ECO stage's layout, with a setup margin of 0.05 ns, and with the driver of
every pin that the extraction still puts over its slew limit sized up to the next drive of its
function after each design repair. On release 1.3's layout the three rounds left -0.035 ns on a
crossbar register captured 0.56 ns before its launch, whose own paths kept too little room for
the capture-skew step at 0.1 ns, and 0.64 ns of slew at the enable of one stub queue macro
(limit 0.60 ns), which the design repair reported and left (``runs/top_route_15.rst``).

Smaller outline
---------------

A smaller L was studied as release 1.2 and is deferred. Its flow (the die derived from the
partition's abstract, stub port rows at the foot of the channel, link strips sized at density
0.50 with legalization back into the fences, and checks of the notch crossings, fences, pin
reach and region budgets) is at commit 0efc9e8. On 92 grid steps (5564.16 x 2782.08 um) its
global route ended with no overflow, but setup on ``stub_ready`` into the stub queue missed by
about 1 ns after the first ECO round, and the planned 87 steps did not route
(``runs/top_place_8.rst``, ``runs/top_place_9.rst``). The layout above is release 1.1's
outline, which the current flow builds.
