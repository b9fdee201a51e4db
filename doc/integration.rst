Integration notes
=================

These notes are for the chip team that places ``ncr_top`` in the sector trigger ASIC. The ports
and registers are specified in the interface note, and the structure, floorplan and budgets in
the specification.

Hand-off views
--------------

The views of a level are written into ``build/LEVEL/views``: the LEF abstract, Liberty at the
slow, typical and fast corners, the gate-level netlist and the SDC of each mode, and with the
routed database also the GDS and the SPEF. Each Liberty view is written in an OpenROAD session
with only its own corner loaded, so that the fast view carries fast delays. The README says
which views exist at its commit and which database they come from.

What the chip must provide
--------------------------

* ``s_axi_aclk`` is ``clk`` divided by two in the chip. Its rising edges must reach our port
  within 0.3 ns of every second rising edge of ``clk`` at our port. The block times the paths
  between the two clocks with that skew added to the uncertainty, and a larger skew is not
  covered.
* ``link_clk`` may have any phase and frequency up to 120.24 MHz. It is asynchronous to the
  other clocks.
* ``rst_n``, ``link_rst_n`` and ``s_axi_aresetn`` are synchronous to their clocks. At power-up
  all three must be low together for at least 16 cycles of every clock.
* ``evt_strobe`` pulses are at least 45 ``clk`` cycles apart, and ``evt_index`` counts up by
  one from strobe to strobe. A closer strobe is ignored and a different index closes every
  open event. Both are counted.
* The link transmitter samples ``link_ready`` with an output budget of 3.7 ns, and the stub
  receiver drives ``stub_ready`` with an input budget of 4.0 ns. These two budgets are the
  block's own assumptions, since the requirements give none, and must be confirmed against the
  chip's floorplan.
* ``scan_en`` and ``scan_mode`` are held low in functional operation.

Power
-----

The block's supply pins are its TopMetal1 straps. The chip feeds them from its TopMetal2 straps
where they cross. The block's drop budget assumes horizontal TopMetal2 straps with each net
repeating every 200 um, and a coarser chip grid must be checked against it. The block's own static drop budget is 3% of the supply per rail, split as 2%
at the top level and 1% inside each partition, and the chip's own drop comes on top.

Placement
---------

The outline is an L, a 2:1 rectangle with the top-right quarter cut away for the transceiver
bank. The twelve links enter on the notch's two inner edges, six on each. The stub port leaves
on the bottom edge, below the hub. AXI4-Lite and the fast control (``clk``, ``rst_n``,
``evt_*``) enter on the left edge.
