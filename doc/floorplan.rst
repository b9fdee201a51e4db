Partition floorplan
===================

The partition ``ncr_partition`` is a rectangle with its four macros in one column at its right
edge and the logic in a strip to the left of the column. Every signal pin lies on the top edge in
R0, the edge that meets the top's spine. The flow script ``flow/floorplan.tcl`` derives the sizes
below from the synthesized netlist, so the figures move with the RTL. The figures quoted here come
from the run partition_place_2 in the run records.

Macro column
------------

The four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (784.48 by 191.34 um, every signal pin on
the bottom edge) form two pairs, one pair per bank. The flow finds the pairs in the netlist, as
the two macros whose read data meets in the same capture registers.

* In each pair the lower macro is mirrored (MX) and the upper one is upright (R0), so both pin
  edges face the channel between them.
* The channel holds the bank-select logic and the 60 capture registers of its bank. The flow
  places each register and its bank-select gates by script under the macro pin that it
  captures, and a soft placement blockage keeps all other logic out. The floorplan check counts
  any register that strays.
* The two pairs stand back to back. Their 7.56 um halos meet in the 15.12 um gap, so no row is
  left there.
* Each macro sits on a row boundary, flush with the right edge of the core.

We size the channel for its wiring, not its cells. A pair has 266 live macro inputs (9 address,
60 data and 60 mask bits, enable, write, read and clock for each macro) and 60 captured bits,
so 326 nets leave the channel at its left end. The channel routes them on Metal3 and Metal5, each
with a 0.42 um pitch. With the global-route adjustments of 0.5 on Metal3 and 0.15 on Metal5, a
micron of channel height carries about 3.2 tracks, so 326 nets need about 102 um. The channel is
therefore 27 rows (102.06 um), and its cells (about 8,000 um2 with the tie cells of the unused
BIST pins) fill less than a tenth of it.

Core size
---------

Utilization counts cells and macros over the core, and the flow starts at 52%. The cell area is
taken after the ABC buffers are removed and the flip-flops are swapped for scan flip-flops, and it
includes one tie cell for each tied pin.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area after the scan swap
     - 305,800 um2
   * - macro area
     - 600,410 um2
   * - core area at 52%
     - 1,744,900 um2 (51.94% reached)
   * - core
     - 1564.80 by 1115.10 um
   * - die
     - 1574.40 by 1130.22 um

The height is at least the macro column (four macros, two channels and the back-to-back gap,
989 um with row rounding) plus 24 rows above it for the logic that meets the pins. The width is
then the widest that keeps that height, rounded down to the strap rule below, and the height
grows to reach 52%. The margin between the die and the core is one row pair (7.56 um) at the top
and bottom and 4.8 um at the sides.

Power grid
----------

Cells take their supply from Metal1 rails, which are fed straight from TopMetal1 by via stacks.
Metal5 straps lie over the macros, where they cross the macros' upright Metal4 supply pins.
``VDDARRAY!`` is joined to ``VDD``.

* TopMetal1 straps are 2.2 um wide, with VDD and VSS 38.4 um apart and each net repeating every
  76.8 um. They run the full height of the die and are the partition's supply pins.
* VDD lies at a quarter pitch (19.2 um) from the left die edge and VSS at three quarters. The die
  is (m + 1/2) pitches wide (20.5 pitches here), so mirroring about the vertical axis maps the
  VDD straps onto VDD straps and the VSS straps onto VSS straps. Mirroring about the horizontal
  axis leaves vertical straps in place. Every orientation that the top uses (R0, MX, MY, R180)
  therefore continues the top's TopMetal1 straps on the same columns.
* The pitch of 76.8 um is 160 placement sites, so a die of (m + 1/2) pitches keeps the core on
  the site grid.
* Over a macro, Metal5 straps 2 um wide repeat every 20 um for each net. ``VDD!`` covers only the
  38.8 um of the macro next to its pin edge, and a 20 um pitch puts at least one VDD strap across
  it in either orientation.

The drop budget inside the partition is 1% of the supply per rail. A rail fed every 76.8 um from
both sides drops well under 1 mV at 0.1 W/mm2, and the via stacks at each feed add about another
millivolt, so the pitch is set by the top's grid, not by the drop.

Pins and budgets
----------------

The signal pins lie on Metal4, spread evenly over the top edge about 3.8 um apart, in data-flow
order from left to right: scan inputs, reset, ``partition_id``, the cluster input, the
configuration, the clock, the statistics, the stub port and the scan outputs.

Each port path is shared with a register slice of the top that sits at the partition's pin edge.

.. list-table::
   :header-rows: 1

   * - ports
     - input or output delay
     - reason
   * - ``in_*``, ``rst_n``, ``in_ready``, ``stub_*``, ``stat_*``
     - 3.478 ns (40% of 8.6956 ns)
     - the top's clock-to-output and up to about 1 mm of repeated wire
   * - ``cfg_*``, ``partition_id``
     - 3.778 ns, and -0.3 ns minimum
     - as above, with the 0.3 ns by which ``s_axi_aclk`` may lead ``clk``
   * - ``scan_*`` and every port in ``shift``
     - 16 ns (40% of 40 ns)
     - tester timing

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF, as at the top's own
ports.

Placement
---------

Signals route on Metal2 to Metal5. The tracks follow the cells' grid (0.48 um across, 0.42 um
up) on Metal1 to Metal5. Placement times the design at the slow corner with the SRAM clock pins
0.8 ns early, as the clock tree will build them, so the address stage (cycle 0) and the read
stage (cycle 1) are judged against the planned clock.

Nothing but Metal5 crosses a macro, and it runs horizontally, so a net from a channel to the
other channel or to the rows above the column must leave through the channel's left end. After
each repair the flow moves any cell in a channel with such a net to that end.

Scan chains
-----------

The two chains are stitched after global placement. The flops are taken in horizontal bands of
40 um from the top, left to right and back, and neighbours go to the two chains in turn, so both
chains follow one path and differ in length by one flop at most. Both start next to the scan
inputs at the left end of the pin edge. The floorplan check traces each chain from ``scan_in``
to ``scan_out`` and holds the lengths to this balance.

Clock tree
----------

The register tree has at most eight sinks on a leaf and a trunk buffer every 200 um. The four
SRAM clock pins are kept off it and get a branch of their own, a buffer beside the clock pin and
one at the end of each channel. The flow adds delay cells to that branch, or ahead of the
register tree, until the branch leads the registers' mean arrival by 0.8 ns at the slow corner,
within 80 ps.

