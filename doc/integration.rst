Integration notes
=================

``ncr_top`` is a hard block for the sector trigger ASIC. Its outline is an L of 5624.64 by
2812.32 um, a 2:1 rectangle with the top-right quarter (x above 2812.32 um and y above
1406.16 um) cut away for the transceiver bank. Its GDS holds the four copies of
``ncr_partition`` and the two stub queue SRAMs. The ports and registers are specified in the
Interface note, and the structure and budgets in the Specification.

The figures below belong to release 1.1 (commit 88bf135, see the README) and name their run.
Its second release run built both levels from an empty folder in a clean clone. Its partition
(the layout of partition_route_11, equal byte for byte in both release 1.1 runs) passed a whole
sign-off run (partition_signoff_7), and its top layout, after the ECO stage of 88bf135, is the
one that top_signoff_12 judges. A second clean build gave both levels byte for byte. Release
1.0's figures are in this note as of commit e506ca6.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/ncr_partition`` and
``build/handoff/ncr_top``, each from the last database of the level's flow
(``build/LEVEL/final.odb``). ``make handoff-partition`` and ``make handoff-top`` write one
level. The views that the flow already writes with ``make partition-views`` and
``make top-views`` are copied unchanged, and ``mk/handoff.mk`` adds the rest. A missing input
stops the target with a message that names it. ``SHA256SUMS`` in each folder lists the hash of
every view.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - view
     - file
     - written by
   * - GDS
     - ``LEVEL.gds``
     - the GDS stage, streamed from the final DEF. The top's already holds the partitions and
       the SRAMs.
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` in the slow-corner views session, then
       ``flow/handoff_abstract.py``, read back by ``flow/handoff_readback.tcl``
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one OpenROAD session for each corner with only that corner's
       libraries loaded
   * - netlist
     - ``LEVEL.v``
     - the final stage, without supply pins and without fill cells
   * - netlist with supply pins
     - ``LEVEL.pg.v``
     - ``flow/handoff_netlist.tcl`` on the final database, fill cells left out as above
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of each corner, copied by ``flow/handoff_parasitics.py``
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of the committed constraints of the level
   * - pin map
     - ``pin_map.txt``
     - ``flow/handoff_pin_map.py`` from the flow's abstract and the final DEF
   * - clock latencies
     - ``clock_latency.txt``
     - ``flow/handoff_clock_latency.py`` from the three Liberty views

.. list-table::
   :header-rows: 1

   * - level
     - layout run
     - extraction run
   * - ``ncr_partition``
     - partition_route_11 (release 1.1)
     - partition_signoff_7 (``build/signoff-partition``)
   * - ``ncr_top``
     - ECO stage of 88bf135, third round (second release run of release 1.1, top_eco_9)
     - top_signoff_12 (``build/signoff-top``)

Some views need a word of explanation:

* The flow extracts with one RC model for every corner, so its own SPEF is not handed off. We
  hand off the extractions of the sign-off run instead. The slow SPEF is the max RC corner
  (capacitance times 1.12), the typical one is nominal, and the fast one is the min RC corner
  (capacitance times 0.88), all with nominal resistance. The partition's come from
  ``build/signoff-partition`` (partition_signoff_7) and the top's from ``build/signoff-top``
  (top_signoff_12), which ``make signoff`` writes. ``HANDOFF_TOP_SIGNOFF`` and ``HANDOFF_PARTITION_SIGNOFF``
  name another sign-off folder. The copy is refused unless the run's report records the hash
  of the very database that is handed off.
* The Liberty views are timed on the flow's own extraction, not on sign-off's, each corner
  with its capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast) and the kit's
  via resistance.
* The abstract that ``write_abstract_lef`` writes for the top obstructs its whole bounding box
  on every layer, TopMetal2 and the notch included. The hand-off cuts the obstructions to the
  L, adds the outline as an OVERLAP shape, and leaves TopMetal2 free. It stops instead if the
  final DEF draws anything on TopMetal2 or if the abstract's size differs from the DEF's
  outline. The partition's abstract passes through unchanged. Each abstract is then read back
  in OpenROAD with the technology LEF, and the hand-off stops unless no pin or obstruction lies
  on TopMetal2 and the top carries its two outline rectangles.
* The constraints source the sign-off command's SDC helper (``sdc.tcl`` in its installation),
  which sets every port budget against the mean clock arrival at the port registers. A tool
  without it must take those arrivals from the clock latencies below.

Outline and pins
----------------

Signal pins lie on four edges of the L, on Metal3 on upright edges and Metal4 on level edges.
Coordinates are along the edge, from the block's origin at the lower left corner of the long
arm.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - from, to (um)
   * - left (x = 0)
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``clk``, ``rst_n``, ``evt_strobe``,
       ``evt_index``, ``s_axi_aclk``, ``s_axi_aresetn``, the remaining ``s_axi_*`` ports,
       ``scan_out``, in that order upwards
     - Metal3
     - y 1155.00 to 1635.48
   * - notch, upright (x = 2812.32)
     - links 0 to 5: ``link_data[191:0]``, ``link_valid[5:0]``, ``link_ready[5:0]``
     - Metal3
     - y 1409.52 to 2773.68
   * - notch, level (y = 1406.16)
     - ``link_clk``, ``link_rst_n``, then links 6 to 11: ``link_data[383:192]``,
       ``link_valid[11:6]``, ``link_ready[11:6]``
     - Metal4
     - x 2819.04 to 5574.24
   * - bottom (y = 0)
     - ``stub_ready``, ``stub_valid``, ``stub_data[63:0]``
     - Metal4
     - x 1553.76 to 1647.36

The supply pins are the top's TopMetal1 straps, which run upright across the block: VDD at
x = 38.4 + 76.8 *k* um and VSS half a pitch further, 73 columns of each. The partition's pins
all lie on its top edge on Metal4, and its TopMetal1 straps are its supply pins on the same
pitch.

Port budgets
------------

Every budget is the external delay that the SDC sets against the mean clock arrival at the port
registers, with a minimum of 0 ns. The block assumes a ``sg13g2_buf_4`` driving each input and a
load of 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - note
   * - ``link_data``, ``link_valid``
     - ``link_clk``
     - input 3.7
     - requirement
   * - ``link_rst_n``
     - ``link_clk``
     - input 4.3
     -
   * - ``link_ready``
     - ``link_clk``
     - output 3.7
     - the block's assumption, to be confirmed
   * - ``rst_n``, ``evt_strobe``, ``evt_index``
     - ``clk``
     - input 4.3
     - requirement
   * - ``stub_data``, ``stub_valid``
     - ``clk``
     - output 4.0
     - requirement
   * - ``stub_ready``
     - ``clk``
     - input 4.0
     - requirement on the chip
   * - ``s_axi_*`` inputs, ``s_axi_aresetn``
     - ``s_axi_aclk``
     - input 8.7
     - requirement
   * - ``s_axi_*`` outputs
     - ``s_axi_aclk``
     - output 8.7
     - requirement
   * - ``scan_in``, ``scan_out`` of chains 0, 1 and 4 to 11
     - ``clk``
     - 3.48
     - held static in ``func``
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``link_clk``
     - 3.33
     - held static in ``func``
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``s_axi_aclk``
     - 6.96
     - held static in ``func``
   * - ``scan_in``, ``scan_out``
     - every clock at 40 ns
     - 16.0
     - ``shift`` mode, where the functional ports keep the budgets above

The requirements give no budget for ``link_ready`` or ``stub_ready``. We gave the link
transmitter the same 3.7 ns of the cycle that our link inputs keep, and chip integration must
confirm it against the chip's floorplan. ``stub_ready`` has the 4.0 ns of our stub outputs, and
the chip must meet that budget. The pin has no register and drives the stub queue's transfer
logic in the same cycle (Specification, section Port budgets), and release 1.1 meets setup on
it with only 0.065 ns to spare (top_signoff_12, ``stub_ready`` to the stub queue's free-word
count).

The budgets count from the mean arrival, so a port register whose clock comes late takes the
difference out of the chip's share. On the released layout sign-off reads every port register
within its bound at slow: ``clk`` 0.477 ns and ``link_clk`` 0.491 ns against 0.5 ns,
``s_axi_aclk`` 0.382 ns against 0.522 ns (top_signoff_12). The ``link_clk`` figure leaves 9 ps.
It comes from an early register, ``g_link[8].u_fifo/ready_register``, clocked at 3.358 ns
against a mean of 3.850 ns, so the ``link_ready`` outputs see the least margin.

The ``stub_ready`` pin stands at the bottom edge, in the channel below the hub, which has no
rows. Its first buffer therefore sits at the channel's top, 1.16 mm from the pin, and the
chip's driver sees that wire as well as the buffer. The port budget above was met with
sign-off's ``sg13g2_buf_4`` as that driver.

Clocks
------

``s_axi_aclk`` is ``clk`` divided by two in the chip. Its rising edges must reach our port
within 0.3 ns, early or late, of every second rising edge of ``clk`` at our port. The block
adds that 0.3 ns to the setup and hold uncertainty of every path between the two clocks, and a
larger skew is not covered. ``link_clk`` may have any phase, at 120.24 MHz at most.

The Liberty views give the spread of the clock arrivals inside the block as the minimum and
maximum clock tree path of each clock port. ``flow/handoff_clock_latency.py`` prints them, and
the table below is its output for the top's views of release 1.1 (rising edges, ns), the
layout that top_signoff_12 judged.

.. list-table::
   :header-rows: 1

   * - clock port
     - slow, min and max
     - typical, min and max
     - fast, min and max
   * - ``clk``
     - 3.180, 8.359
     - 2.006, 5.317
     - 1.371, 3.638
   * - ``link_clk``
     - 2.947, 3.953
     - 1.869, 2.532
     - 1.283, 1.823
   * - ``s_axi_aclk``
     - 4.491, 5.309
     - 2.846, 3.392
     - 1.940, 2.323

The ``clk`` range is wide because the partitions' clock pins and the stub queue macros hang on
an early trunk, and the registers behind the skewed crossbar clock gates come late. The ECO
stage also clocks some early capture gates and flip-flops later, which moves the maxima up.
The mean arrival at the port registers of the same layout is 4.989 ns (``clk``), 3.850 ns
(``link_clk``) and 4.901 ns (``s_axi_aclk``) at slow, and 2.198, 1.653 and 2.116 ns at fast. Note that the 0.3 ns rule above applies at our ports, whatever the
latencies inside.

Resets
------

``rst_n``, ``link_rst_n`` and ``s_axi_aresetn`` are synchronous to their own clocks and active
low. At power-up all three must be low together for at least 16 cycles of every clock. No
release order is needed after that. The Interface note (section Resets) states what each reset
does alone, and the top testbench asserts each one alone in mid-traffic and makes an access in
the first cycle after it ends. The configuration survives a core or link reset and is cleared
only by ``s_axi_aresetn``, so the registers should be written after that reset ends.

``evt_strobe`` pulses must be at least 45 ``clk`` cycles apart, and ``evt_index`` normally counts
up by one from strobe to strobe. The Interface note (section Events) gives the outcome of a
closer strobe and of an index jump.

Power
-----

The block's supply pins are its TopMetal1 straps, and the chip feeds them from its own TopMetal2
straps where they cross. TopMetal2 belongs to the chip. The block draws nothing on it, which the
hand-off checks against the final DEF, and the hand-off abstract keeps it open.

The drop figures assume horizontal TopMetal2 straps with each net every 200 um, VDD at
y = 100 + 200 *k* um and VSS at y = 200 + 200 *k* um in the block's coordinates, so that every
TopMetal1 strap of a net has a feed point of that net every 200 um (``TOP_FEED_*`` in
``flow/ncr_top.mk``). A coarser or shifted chip grid must be checked against the block's budget.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - static drop
     - run
   * - top, own straps
     - 2%
     - 0.2616% (VDD), 0.1623% (VSS)
     - top_signoff_12
   * - partition
     - 1%
     - 0.234% (VDD), 0.105% (VSS)
     - partition_signoff_7

The two levels' drops add, and the chip's own drop comes on top of the 3% per rail of the block.

Test
----

Scan uses muxed scan flops in twelve chains, each within one clock domain, so no chain needs a
lockup latch. In the ``shift`` mode every clock port runs at 25 MHz, and ``scan_en`` and
``scan_mode`` are high. ``scan_en`` selects the scan path of every flop and opens every clock
gate through its test enable. ``scan_mode`` holds the enables of all 18 SRAMs low, so a shift
neither reads nor writes a macro. Both are held low in ``func``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0, 1
     - ``clk``
     - 3712, 3711
   * - 2
     - ``link_clk``
     - 2328
   * - 3
     - ``s_axi_aclk``
     - 1132
   * - 4 + 2 *p*, 5 + 2 *p*, in partition *p*
     - ``clk``
     - 1276, 1275

The scan shift simulation passes through all twelve chains of the top and both chains of the
partition on the final netlists of release 1.1 (the top-scan-sim and partition-scan-sim steps
of its second release run). No test patterns are delivered, since no ATPG has been run.

Kit setup
---------

The 1024x64 SRAM shape is withdrawn. ``make setup`` runs ``flow/remove_withdrawn_sram.sh``,
which deletes every view of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` from the kit and from the flow
platform and fails if one is left. Every build target runs it first. The block uses only
``RM_IHPSG13_1P_512x64_c2_bm_bist``, and the chip must link no view of the withdrawn shape
either.
