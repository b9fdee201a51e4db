Partition clock tree, run 3
===========================

This is the first tree on the current RTL, in which synthesis inserts the 73 clock gates and
``scan_mode`` is read. Synthesis, floorplan and placement were rebuilt with unchanged scripts
before it (partition_place_7). The tree builder now finds 75 clock nets, the gated branches among them.

Placement on the new netlist
----------------------------

Placement no longer closes. Repair stopped 0.38 ns short on one loop, from the seed issue
register (``stat_seed_issue$_SDFF_PN0_``) back to itself and on to
``u_seed_queue.candidate_select``:

.. code-block:: text

   0* | ... | -1.793 | -18.4 | -29.8 | 123 | stat_seed_issue$_SDFF_PN0_/D
   final | ... | -0.379 | -1.5 | -1.2 | 5 | stat_seed_issue$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path runs through 30 levels of alternating ``nand3``/``nand4`` and ``nor3`` cells, which is
the seed queue's candidate search across its entries. Its start and end are the same register,
so the clock tree cannot lend it time. It has to be shortened in the RTL.

Dead-cell mask hold
-------------------

Two changes target the worst paths of partition_route_2, where hold repair had put delay on the
row select that ``in_eta`` shares with ``cfg_dead_mask``:

* Each of the 320 mask inputs gets ``sg13g2_dlygate4sd3_1`` beside its pin in place of
  ``sg13g2_dlygate4sd1_1``. The short cell gave 0.08 ns at fast against the 0.3 ns by which the
  configuration may lead the clock.
* Hold repair runs with the nets from ``in_eta`` into the mask's registers set dont-touch. Any
  hold delay that repair still needs then lands on the mask's own nets, ahead of the select.

The second change sits in ``flow/corners.tcl`` and serves the global route too. Hold repair then
inserted 30 buffers, none of them on the select:

.. code-block:: text

   320 input delay cells
   hold repair holds 638 nets of the eta row select
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   0 cells moved out of the channels

The worst mask path now reads 0.073 ns of hold at fast, with 0.256 ns in the delay cell, and the
worst eta path into ``dead_row_padded`` has 0.327 ns of setup at slow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 on partition_place_6
     - run 3
   * - register latency, slow and fast (ns)
     - 2.084, 1.005
     - 1.876, 1.027
   * - SRAM clock lead, slow and fast (ns)
     - 0.799, 0.226
     - 0.756, 0.365
   * - delay cells in the branch and ahead of the root
     - 5
     - 0
   * - hold buffers
     - 62
     - 30
   * - worst setup slack, slow (ns)
     - 0.057
     - -0.400 (seed issue loop)
   * - TNS, slow (ns)
     - 0.000
     - -1.740
   * - worst hold slack, slow and fast (ns)
     - 0.050
     - 0.050

These figures use placement parasitics. The tree was routed without a change for the seed issue
loop, which stays open for the RTL.
