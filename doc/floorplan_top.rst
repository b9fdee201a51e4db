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

   Placement of the top level (run ``top_place_4``). The picture is drawn from the placed DEF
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
wires only. pdngen stops the top's straps a spacing short of the partitions' obstructions, and
a 5 um TopMetal1 piece joins each partition strap end to the top strap in line with it.

Standard cells take their supply from Metal1 rails joined straight to the TopMetal1 straps, as
in the partition. Metal5 straps (2 um wide on a 20 um pitch) are laid only over the stub queue
macros, where they cross the macros' Metal4 supply pins. Metal5 is kept free elsewhere because
it is the spine's main horizontal signal layer. Nothing of ours is on TopMetal2.

The top is fed where the chip's TopMetal2 straps cross our TopMetal1 straps. The specification
does not state the pitch of those straps yet, so the static drop at the top has not been
computed.

Die size
--------

The die is the smallest L that satisfies three lower bounds on its width *W* (the height is
*W* / 2). With a margin of 19.2 um at the die edge (22.68 um vertically, six rows), partition
width *w* = 1574.4 um, height *h* = 1130.2 um, channel *c* = 38.4 um and spine height *s*:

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
     - 5211.6 um

The spine binds. The width is rounded up to a multiple of 60.48 um, so that the notch corner
lies on both the site grid (0.48 um) and the row grid (3.78 um), which gives a die of
5261.76 um by 2630.88 um. These figures are those of the floorplan in run
``top_place_4``, on the partition's first real abstract.

The spine height was set from the top's cell area, not from wiring. With the first sorter the
top held 1.13 mm2 of cells after scan replacement and tie cells, 0.5 mm2 of them in the sorter,
and a 120 um spine would have left the unfenced logic at about 62% of its rows (run
``top_place_1``). A 150 um spine gave 51%. The reworked sorter brings the top down to 0.94 mm2,
and the global placer then reads 55.8% (GPL-0019, run ``top_place_3``, which counts the fence
strips as blocked). The pipeline registers of run ``top_place_4`` and the smaller partition
give 54.3%. The spine has not been lowered again yet.

Spine and hub
-------------

The spine runs from the left edge under the notch to the right edge. Over partitions 0 and 3 it
is 325 um tall (y = 1152.9 um to 1478.0 um), because partition 3 sits at the top of the short
arm, and under the notch it is 163 um tall, up to the notch's lower edge at y = 1315.4 um.

The hub is the short arm right of partition 3, 999 um wide and 1315 um tall. The two stub queue
macros (784.48 um by 191.34 um, pins on the bottom edge) stand at its top as a facing pair: the
lower one in MX and the upper one in R0, with a 45.4 um channel between their pin edges for the
stub queue logic. The rest of the hub takes the crossbar, the sorter and the aligners.

Three units are fenced by instance name, each in a strip along the edge that it serves, as deep
as its cells need at a density of 0.60:

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - strip
   * - ``edge_links``
     - link FIFOs 0 to 5
     - along the notch's upright edge, 140 um deep
   * - ``floor_links``
     - link FIFOs 6 to 11
     - along the notch's lower edge, 70 um deep
   * - ``registers``
     - ``ncr_axi_regs`` and ``ncr_counters``
     - left end of the spine, 685 um long

The global placer cannot take these fences on the L die, because it counts the notch as fixed
area inside every region and diverges, and the legalizer refuses the fenced cells. The strips
are therefore kept free by placement blockages during global placement, and each fenced unit is
then mapped into its strip in the order that the placer gave it and legalized there. Later
stages hold them only through legalization.

Pins
----

Each group is spread evenly over its stretch of edge in data-flow order, on Metal3 for upright
edges and Metal4 for level edges, at least two tracks apart. The pins are placed at their
computed points on the L's own edges. Forcing them to the die boundary moves them to the
bounding box instead, which put the link pins across the notch up to 2.7 mm from their FIFOs
until run ``top_place_4``.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - stretch
     - count
     - pitch
   * - links 0 to 5 (data, valid, ready)
     - notch, upright edge
     - 1315 um
     - 204
     - 6.3 um
   * - ``link_clk``, ``link_rst_n``, links 6 to 11
     - notch, lower edge
     - 2631 um
     - 206
     - 12.5 um
   * - ``stub_ready``, ``stub_valid``, ``stub_data``
     - bottom, centred on the channel between partitions 0 and 1
     - 120 um
     - 66
     - 1.4 um
   * - scan, ``clk``, ``rst_n``, ``evt_*``, ``s_axi_*``
     - left, across the spine
     - 325 um
     - 144
     - 2.1 um

The stub port leaves through the channel below the hub, whose 38.4 um hold 80 Metal4 tracks
for its 66 wires.
