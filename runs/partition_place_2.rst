Partition placement, run 2
==========================

The same flow on the RTL in which the dead-cell mask's row is registered with the write queue's
input stage. Repair ended
22 ps short on one endpoint, and detailed placement then left the design with positive slack:

.. code-block:: text

   final |  0 | 10 | 3 | 0 | 6 | +0.0% | -0.022 | -10.5 | -0.0 | 1 | u_seed_queue.offer_duplicate$_DFF_P_/D
   wns_ns 0.082
   tns_ns 0.000
   hold_ns 0.213
   sram_input_slack_ns 0.746
   sram_read_slack_ns 1.025

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, slow corner (ns)
     - 0.082
   * - slack into the SRAM inputs, cycle 0 (ns)
     - 0.746
   * - slack of the SRAM read, cycle 1 (ns)
     - 1.025
   * - utilization at the floorplan, cells and macros
     - 51.94%
   * - utilization after placement
     - 53.17%
   * - cells, area after placement
     - 21,123, 326,153 um2
   * - global placement overflow
     - 0.195

The early sign-off run on this database ended SIGNOFF PARTIAL with lock, constrained, exceptions
and sdc passed. It notes 5,068 open scan pins, because the chains are not stitched yet.

The floorplan check failed. In each channel one of the 60 capture registers lies outside the
channel, so the bank-select logic of that bit is drawn away from the macro pins. An inclusive
region over the channel made the placer diverge (GPL-0307), and it was taken out again. Hold is
read with ideal clocks and says nothing yet about the SRAM inputs, whose hold the clock tree
must clear.
