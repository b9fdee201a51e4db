Partition placement, run 5
==========================

Run 4 moved 473 cells out of the channels after the last repair, and its placed report read
-1.702 ns into the SRAM inputs. Two faults lay behind it.

Why so many cells moved
-----------------------

``clear_channel_crossings`` judged each load of a net by the origin of its instance. A macro's
origin lies on its far edge, and for the lower macro of each pair (MX) that is the bottom edge,
outside the channel. Every cell in a channel that met a pin of its lower macro was therefore
taken for a cell crossing to the rows beside the column, and moved to the mouth. A survey of the
run 4 database found the moved cells by what their nets reached:

.. code-block:: text

   130  sg13g2_tielo   L_LO -> lower macro
   100  sg13g2_nand2_1 Y -> channel, B <- lower macro A_DOUT (bank select)
    43  sg13g2_buf_4   X -> lower macro (write data, mask, address)

These cells belong in the channel, and moving them up to 780 um from their pins lengthened the
wiring by about 220,000 um (legalized HPWL 1,398,000 to 1,618,000 um). The check now takes the
location of each load's pin, and a channel reaches one halo into its macros, so that the pins
on their edges count as inside it.

Repair after the move
---------------------

Placement now repairs and moves in rounds: ``repair_design``, ``repair_timing``, legalization
and the channel move, until a round moves nothing (``PLACE_REPAIR_ROUNDS`` allows four). The
last repair therefore sees the final placement. With the old judgement the rounds did not
converge and the run stopped:

.. code-block:: text

   repair round 1 moved 471 cells
   repair round 2 moved 195 cells
   repair round 3 moved 136 cells
   repair round 4 moved 122 cells
   Error: place.tcl, 172 122 cells still cross between channels after 4 repair rounds

With both fixes:

.. code-block:: text

   7 cells moved out of the channels
   repair round 1 moved 7 cells
   0 cells moved out of the channels
   repair round 2 moved 0 cells
   worst slack max 0.08

The placed report on the written database agrees:

.. code-block:: text

   wns_ns 0.075
   tns_ns 0.000
   hold_ns 0.280
   sram_input_slack_ns 0.075
   sram_read_slack_ns 1.877

Results
-------

Both runs are timed at the slow corner with scan flops, the 64 clock gates, 5% derates, 0.2609 ns
of setup uncertainty and the SRAM clock pins 0.8 ns early.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - cells moved out of the channels after the last repair
     - 473
     - 0
   * - worst setup slack (ns)
     - -1.702
     - 0.075
   * - total negative slack (ns)
     - -51.447
     - 0.000
   * - slack into the SRAM inputs, cycle 0 (ns)
     - -1.702
     - 0.075
   * - slack of the SRAM read, cycle 1 (ns)
     - 0.265
     - 1.877
   * - cells, area after placement
     - 21,910, 332,688 um2
     - 21,898, 332,081 um2
   * - utilization after placement
     - 53.48%
     - 53.44%
   * - floorplan check
     - PASS
     - PASS

The database was built from the RTL and synthesis script of commit 22299e1, with the flow
changes above. Hold is read with ideal clocks here and says nothing yet about the SRAM inputs.

Hand-off views
--------------

``make partition-views`` writes the abstract LEF and the slow, typical and fast Liberty models
from the newest database of the chain. This time that was ``build/ncr_partition/place.odb`` of
this run. Each Liberty model comes from an OpenROAD session with only its corner loaded and from
the functional SDC without ``set_driving_cell``. The placed database has no clock tree, so the
models keep the clock ideal and leave out the insertion delay of about 1.7 ns at slow, and the
wiring is estimated from placement. These views are estimates. The same target writes them again
from the routed database, and the top must be timed again on those.
