Partition global route, run 1
=============================

Global routing of the clock-tree database from the first placement of run 3 (capture registers
FIRM, no channel blockages, scan chains in vertical bands) stopped after 100 rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          103218         39957           38.71%             1 /  2 / 716
   Metal3          182584         79887           43.75%             3 /  1 / 282
   Metal4          257877         48588           18.84%             1 /  2 / 1806
   Metal5          310452         60795           19.58%             2 /  0 / 49
   Total           854131        229227           26.84%             7 /  5 / 2853
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low overall. 2783 of the 2805 congested cells had a capacity of zero and lay over the
macro column, mostly in the vertical direction between x = 1000 and 1500 um. Over a macro only
Metal5 is free, and it runs horizontally, so nothing can cross a macro upwards. The nets
involved were write-queue and stub-former logic, ``bank0_word`` bits, the scan chains and a
clock leaf. The placer had filled the channels with logic whose other pins lay in the strip, the
other channel or the rows above the column, and the vertical scan bands ran straight over the
macros.

Fixes for the next placement (recorded in partition_place_3): soft blockages over the channels,
with the capture registers, their bank-select gates and the tie cells placed there by script,
and horizontal scan bands. A probe of 5 rounds on the new database (``-allow_congestion``) left
433 overflow, against 2853:

.. code-block:: text

   81 net:net11357           buffer tree with loads in both channels and above the column
   80 net:sram_clock_trunk   clock pin (1391, 1118) to the channel buffers at x = 1171
   53 net:net11358           A_DIN[57] of macro 2 in channel 1, driven from channel 2

The rest were single gcells at the channel mouths. Repair and the tree builder place buffers by
their loads, without regard to the macros, so a buffer in one channel drove pins in the other.
``flow/channels.tcl`` now moves any cell in a channel that has a net into another channel or
above the column to the channel's left end, after each repair. The SRAM branch's channel buffers
move there too.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - probe on run 3 placement
   * - global route overflow
     - 2853 (100 rounds, failed)
     - 433 (5 rounds)
   * - congested gcells with no capacity
     - 2783
     - 380

The run with the channel fix was still in progress when this record was written. Detailed
routing, extraction, DRC, LVS and IR drop have not been reached.
