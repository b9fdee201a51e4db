Top congestion 1 (release 1.1's global route)
=============================================

Release 1.1's top left its global route with an overflow of 89 (Metal3 22, Metal5 67), which
detailed routing then cleared. We read where it lies before sizing the smaller outline, from
the second build's global-route database of 88bf135 (equal to the release run's, repeat_2) and
its congestion reports. The map is read back from the database's GCell grid by
``flow/congestion_map.tcl`` and drawn by ``flow/congestion_picture.py``
(``make top-congestion-map CONGESTION_DB=...``). The grid reproduces the router's totals
exactly (overflow 89, Metal3 22, Metal5 67).

.. figure:: release_1_1_congestion.png

   Release 1.1's final global route. Top: horizontal layers (Metal3, Metal5). Bottom: vertical
   layers (Metal2, Metal4). Usage counts the layer adjustments and the grid, so an empty GCell
   reads about 26 %.

Where it lies
-------------

Every overflowing GCell is horizontal, in 74 GCells of two upright columns that run the whole
height of the spine under the notch (y = 1152.0 to 1411.2 um):

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - overflow
     - what sits there
   * - A
     - 2872.8 to 2880.0, 60 um right of the notch corner
     - 30 (Metal3 8, Metal5 22)
     - link 6's FIFO and aligner
   * - B
     - 3376.8 to 3420.0, inside partition 2's span
     - 59 (Metal3 14, Metal5 45)
     - link 7's FIFO and aligner, the end of the crossbar

The nets in them are the hub's traffic to the east (crossbar, AXI4-Lite registers, dead-cell
mask bits, sorter heads, scan enable, clock nets and repair buffers) passing the links' own
cells. Summed over the spine's height, horizontal use is 0.92 at x = 2800 um, 1.02 at the
column A and 0.97 at x = 3298 um, against 0.62 at x = 1600 um and 0.33 at x = 5500 um.

Why
---

The spine's height under the notch is the constraint, not the hub. The hub averages 42 %
horizontal and 48 % vertical use with no overflow, and its busiest GCells (0.80, vertical) lie
in the ``edge_links`` strip. Under the notch the spine holds 34 GCell rows of about 23 usable
horizontal tracks each, and its left 500 um average 0.90 horizontal against 0.47 vertical.

The crossing count on the same placement (``flow/top_crossings.tcl`` on the placed database)
reads 665 nets across the notch line against 932 usable horizontal tracks (ratio 0.714), and
734 nets (0.788) on the global-routed database, whose buffers and hold cells add to it. Of the
665, 274 belong to no unit's port: most are repair buffer nets of the AXI4-Lite registers, the
sorter and the crossbar, which the placer had spread under the notch. The fences and the
placement of the smaller outline are aimed at that traffic (``runs/top_place_8.rst``).

Not checked
-----------

The buffer nets were not traced back to their drivers. The map was read once, on this build.
