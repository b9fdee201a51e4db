Partition placement, run 3
==========================

This run closes the two open items of run 2. The capture registers now stand in their channels
and the scan chains are stitched.

Capture registers
-----------------

In run 2 one register in each channel sat one row above its channel, at the channel's left end.
Its nets showed why. ``bank0_word[0]`` takes its D from the bank-select gate beside the macro
pins but drives only an inverter towards the window extractor in the strip, so the timing-driven
placer pulled it out of the channel's mouth:

.. code-block:: text

   STRAY bank0_word\[0\]$_DFF_P_ at 758.88 302.4 sg13g2_sdfrbpq_1
     pin Q net bank0_word\[0\] fanout 2      -> _26427_ sg13g2_inv_1/A @ 769.92 306.18
     pin D net _00000_ fanout 2              <- _16604_ sg13g2_o21ai_1/Y @ 788.64 291.06

We now place every capture register by script in its channel, under the macro read pin that it
captures, and hold it FIRM through global placement. In the first try of this run the placer
then filled the rest of the channels with unrelated logic, and global routing overflowed (see
partition_route_1). The final version also places the bank-select gates of each register beside
it, keeps the tie cells beside the macro pins, and puts a soft placement blockage over each
channel. The placer converged without a region:

.. code-block:: text

   480 cells held in the channels
   chain 0 flops 1276
   chain 1 flops 1275
   worst slack max 0.06

Scan chains
-----------

``flow/scan_chains.tcl`` stitches two chains after global placement. It takes the scan flops
in horizontal bands of 40 um from the top, left to right and back, and deals neighbours to the
two chains in turn, so both chains run the same path and differ in length by one at most. Within
the macro column flops stand only in the channels and above the column, so no link of a chain
has to cross a macro. A first version used vertical bands, whose links crossed the macros. The
RTL's tied ``scan_out`` drivers are replaced by a buffer from each chain's last flop.

The floorplan check now traces each chain from ``scan_in[k]`` to ``scan_out[k]`` and fails on a
fork, a loop, a flop on no chain or on two, unbalanced lengths, a chain ending on a
synchronizer's first stage, or a scan enable that does not hang on ``scan_en``. On a copy of the
database with one SCD pin cut it failed as it should:

.. code-block:: text

   FAIL chain 0 forks or stops after 776 flops, at u_seed_queue.entry_seed\[227\]$_DFF_P_
   FAIL the chains are not balanced: 776 1267 flops
   FAIL 491 scan flops lie on no chain
   CHECK FAIL (3)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - capture registers outside their channel
     - 1 of 60 in each
     - 0
   * - scan chains (flops)
     - not stitched
     - 1276 and 1275
   * - worst setup slack, slow corner (ns)
     - 0.082
     - 0.06
   * - utilization at the floorplan, after placement
     - 51.94%, 53.17%
     - 51.93%, 53.40%
   * - floorplan check
     - FAIL (2)
     - PASS

The scan shift simulation (``flow/scan_shift_sim``) passed on the netlist after the clock tree
of the first try, 1267 flops a chain, and failed on a copy with one SCD pin tied low
(``SCAN FAIL chain 0 passes no one within 2550 cycles``). It has not yet run on a final netlist.

Channel crossings
-----------------

The next placement (partition_place_4 in the table) also moves every cell in a channel with a
net into the other channel or above the column to the channel's left end, after timing repair.
It moved 473 cells, mostly repair buffers on the write data, mask and address nets that feed
both pairs. The floorplan check still passed, but the report read afterwards shows what the move
costs, because nothing was repaired after it:

.. code-block:: text

   wns_ns -1.702
   tns_ns -51.447
   sram_input_slack_ns -1.702
   sram_read_slack_ns 0.265

The move must be followed by another round of repair, or the shared macro inputs must be
buffered once for each channel from the strip, before the flow can go on from this placement.
The 0.10 ns that ``place.tcl`` printed for this run predates the move and is not valid.
