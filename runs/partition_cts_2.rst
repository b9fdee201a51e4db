Partition clock tree, run 2
===========================

The tree was built on the placement of partition_place_5, with the same script as run 1 apart
from two changes. The channel move judges loads by their pin locations, and the repair after the
tree runs in rounds with the channel move until a round moves nothing, as placement does.

SRAM clock branch
-----------------

Before the lead was measured, 17 cells moved out of the channels, the two channel buffers of the
SRAM branch among them, because the trunk joins them to the root buffer above the column. The
branch then led by too little, and one delay cell ahead of the register tree's root overshot.
Three delay cells in the branch brought the lead back inside the 80 ps window:

.. code-block:: text

   17 cells moved out of the channels
   SRAM clock lead 0.648 ns at slow, registers at 1.749 ns
   SRAM clock lead 1.181 ns at slow, registers at 2.071 ns
   SRAM clock lead 1.065 ns at slow, registers at 2.059 ns
   SRAM clock lead 0.971 ns at slow, registers at 2.059 ns
   SRAM clock lead 0.878 ns at slow, registers at 2.059 ns

The lead lies at the top of the window. Each branch delay cell moves it by about 0.1 ns, so no
closer step was available. At the fast corner the lead is 0.266 ns, below the 0.35 ns that the
specification derives, and the macros' input hold is met there all the same (worst hold slack
0.052 ns over both corners).

Repair
------

The 320 ``cfg_dead_mask`` inputs got their delay cells beside the pins, and repair at the slow
and fast corners then closed both sides in one round, with nothing left to move:

.. code-block:: text

   0* | ... | -0.349 | ... | 69 | u_seed_queue.gen_entry\[60\].u_clock_gate.u_cell/SCE
   final | ... | 0.064 | ... | 0 | u_grid_store.gen_macro\[2\].u_sram.u_macro/A_BM[17]
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 62 hold buffers.
   0 cells moved out of the channels
   repair round 1 moved 0 cells

The tree has 760 clock nets, and none drives more than eight loads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 2 on partition_place_6
   * - register latency, slow and fast (ns)
     - 1.729, 0.884
     - 2.061, 0.991
     - 2.084, 1.005
   * - SRAM clock lead, slow and fast (ns)
     - 0.822, 0.430
     - 0.878, 0.266
     - 0.799, 0.226
   * - delay cells in the branch and ahead of the root
     - 1
     - 4
     - 5
   * - worst setup slack, slow (ns)
     - 0.028
     - 0.073
     - 0.057
   * - worst hold slack, slow and fast (ns)
     - -0.071
     - 0.052
     - 0.050

The same script was run again on the placement of partition_place_6 (last column), and that tree
was routed. These figures use placement parasitics. Skew at the port registers is left to
sign-off.
